# The 1.2 GHz grade's values in place of those of flow/settings.tcl; scripts/merge_settings.py writes the
# merged file that the grade's flow and checks read.

# A spare fix may add an eighth of the core_clk period at SS, 104.2 ps at 833.3 ps. The slowest spare,
# NAND2x1, then reaches 22.2 um (make spare-reach), short of the 25 um of the 1.0625 GHz part, whose
# farthest point lay 24.5 um from its cluster. Thirteen rows of clusters in place of eleven bring every
# point within 22 um; this adds 20 clusters to the 64 of release 1.2.
set spare_row_pitch 17.5
set spare_reach 22.0
