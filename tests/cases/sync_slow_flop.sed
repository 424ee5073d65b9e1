s/"tau_ps": [0-9.]*/"tau_ps": 45.0/
