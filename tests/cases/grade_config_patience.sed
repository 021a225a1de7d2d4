s/^patience = 4$/patience = 8/
