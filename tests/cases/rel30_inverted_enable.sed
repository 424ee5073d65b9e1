s/^\(\s*\.enable\s*\)(load),$/\1(!load),/
