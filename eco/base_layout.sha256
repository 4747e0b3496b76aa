7d9a3de0619da69bed829046d04a82ff33479679a15e303205014b259651e582  359759 cells, 30981 nets
