2340000000000000000cf0
2340000000000000000cf0
f000000000000000000000
