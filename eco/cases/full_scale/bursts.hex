0000004f000010
0101004f000010
0202004f000010
0303004f000010
0004004f000010
0105004f000010
0206004f000010
0307004f000010
0008009e000011
0109009e000011
020a009e000011
030b009e000011
000c004f000010
010d009e000111
020e004f000010
030f009e000011
