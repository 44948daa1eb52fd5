# Test change on the slice's spare cells, not released

# Insert two spare inverters in series on the coder's frame-start register output
insert spare_7_inv_0 _05346_
insert spare_7_inv_2 _05346_
