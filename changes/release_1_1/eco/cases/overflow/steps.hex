2340000000000000000001
2340000000000000000003
2340000000000000000000
2340000000000000000004
f000000000000000000000
