0000004f000010
0101009e000011
020200ec000012
0303004f000010
00040077000010
010500ee000011
02060164000012
03070077000010
0008004f000010
0109009e000011
020a00ec000012
030b004f000010
