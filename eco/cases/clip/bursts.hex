000000d4000310
010101a8000211
0202027c000e12
030300d4000410
000401a8000611
010501a8000c11
020601a8000b11
030701a8000611
