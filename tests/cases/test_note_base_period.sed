s/     - 800 ps and 1000 ps (constraints)/     - 888.9 ps and 1000 ps (constraints)/
