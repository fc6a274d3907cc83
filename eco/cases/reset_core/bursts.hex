000000c6000001
010100c6000001
020200c6000001
030300c6000001
000400fb000001
010500fb000001
020600fb000001
030700fb000001
000800c6000001
010900c6000001
020a00c6000001
030b00c6000001
000c0150000012
000d004f000010
010e0150000012
010f004f000010
02100150000012
0211004f000010
03120150000012
0313004f000010
