0200005d012811
