3a0a5294cc6d367550464e4ad4b4e6b5b7636b07b02628eb0c7cf8056fcafb0f  359759 cells, 31010 nets
