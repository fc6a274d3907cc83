000000b3000010
010100b3000010
020200b3000010
03030166000011
00040166000011
01050166000011
02060218000012
03070218000012
00080218000012
01090218000012
020a00b3000010
030b0166000011
