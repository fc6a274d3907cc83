00000240000112
01010240000012
02020240000312
03030240000112
00040240000012
01050240000412
02060240000012
03070240000412
00080166000011
01090166000011
020a0166000011
030b0166000011
000c0240000612
010d0240000112
020e0240000112
030f0240000012
