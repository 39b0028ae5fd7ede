n3
