# Liberty file without the group of sg13g2_inv_1
/^  cell (sg13g2_inv_1) {/,/^  }$/d
