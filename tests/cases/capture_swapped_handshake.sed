/^ [A-Za-z0-9_]* \\u_core\/u_command_dst\/armed\$_[A-Z0-9_]* /{
:join
N
/\\u_core\/u_command_dst\/busy\$_[A-Z0-9_]* [^;]*;/!b join
s/\(armed\$_[^;]*\.D(\)\([^)]*\)\()[^;]*;.*busy\$_[^;]*\.D(\)\([^)]*\))/\1\4\3\2)/
}
