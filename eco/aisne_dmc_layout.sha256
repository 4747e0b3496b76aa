ac4142f4c208c688928f9acff9186e9e1a2c07bfd725e8c14b772449791829c1  366311 cells, 30643 nets
