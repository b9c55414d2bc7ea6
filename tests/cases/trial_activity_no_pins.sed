/^set "::so::activity([^)]*\.[^)]*)"/d
