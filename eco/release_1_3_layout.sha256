d181e301a8895509abbdd16fcef842473904033b745f350e7478f7040248a1fc  359759 cells, 31013 nets
