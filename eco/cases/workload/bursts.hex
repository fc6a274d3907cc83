000001c0000412
01010150000512
02020240000712
03030188000412
01040218000112
030501e8000012
00060180000012
02070128000012
00080140000112
010901c8000212
020a01a0001612
030b0188000212
000c0200000012
030d01e8000612
020e0240000012
010f0150000012
001001c0000812
01110218000812
03120188000012
02130128000112
00140180000512
031501e8000012
021601a0000012
011701c8000412
00180140000512
02190240000b12
031a0188000012
011b0150000112
001c0200000112
011d0218001512
031e01e8000012
021f0128000112
002001c0000012
