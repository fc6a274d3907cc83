00000016200500cb
000000169032c000
