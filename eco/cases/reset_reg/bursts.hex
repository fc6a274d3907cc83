00000150000012
010100e0000011
02020150000012
030300e0000011
0004011e000012
010500bf000011
0206011e000012
030700bf000011
00080150000012
010900e0000011
020a0150000012
030b00e0000011
