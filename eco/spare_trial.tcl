# Test change on the spare cells, not released

# Insert two spare inverters in series on register read data bit 14
insert spare_10_inv_2 _00492_
insert spare_10_inv_1 _00492_
