# cavity spare and revision cells

# Clusters on a grid of four columns and five rows over the core, evenly
# spread. A point that falls on a macro or its keep-out moves to the rows
# beside it, which puts the two points over the calibration table into the
# channel between it and the bias table.
set spare_columns 4
set spare_rows 5
set spare_row_shift 0.0
set spare_row_margin {}

set revision_pairs 24

# no datapath clusters
set datapath_clusters {}
