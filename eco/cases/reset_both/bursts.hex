0000013c000002
0101013c000002
0202013c000002
0303013c000002
00040164000002
01050164000002
02060164000002
03070164000002
0008013c000002
0109013c000002
020a013c000002
030b013c000002
000c0123000011
010d0123000011
020e0123000011
030f0123000011
00100088000012
01110088000012
02120088000012
03130088000012
