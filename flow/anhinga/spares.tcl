# anhinga spare and revision cells

# Two rows of ten clusters over the strip above the partitions. The strip is
# only 378 um tall, and with rows at a quarter and three quarters of it a
# register at its edge, halfway between two columns, would lie 175 + 94 um
# from the nearest cluster. The rows therefore stand 50 um inside the strip
# and the north row is shifted by half a column. The points of that row under
# the SRAMs move to the rows below their keep-outs.
set spare_columns 10
set spare_rows 2
set spare_row_shift 0.5
set spare_row_margin 50.0

set revision_pairs 24
