b3eb8c253056dca2ba20b86cd3598c7c778d14836f4c9fc4a26c47507cbcf31e  366490 cells, 30320 nets
