s/if (user !== exp_user)/if (user === exp_user)/
