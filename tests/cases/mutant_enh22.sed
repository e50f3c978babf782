s/^              present = blocks_present(cur\.cbp, cur\.t8x8, cur\.i16);$/              present = blocks_present(cur.cbp, (g == 1) ? !cur.t8x8 : cur.t8x8, cur.i16);/
