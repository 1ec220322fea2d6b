# The compact derivative's values in place of the grade's, applied after flow/settings_1200.tcl.

# A 3:2 die of 142.992 by 214.488 um (30,670 um2, 80 % of the frozen outline's 38,375) holds a core of
# 2,568 sites by 772 rows. Its 18,300 um2 of cells, taps and macros fill 63 % of it.
set core_width 138.672
set core_height 208.44
set target_utilization 0.63
set utilization_below 0.03
set utilization_above 0.01

# Each strip is sized for its share of release 2.1's placed standard-cell area over the core's height: the
# west strip 1,328 um2 at 55 %, the centre 5,153 at 57 %, the bank channel 2,183 at 49 % and the east strip
# 1,891 at 45 %. The bank channel stays wide, since the pins of two bank columns face into it and its bank
# input hold buffers stand there.
# The tap columns stand at x = 77.004 um in every row, so the west column stands clear of them, and the
# spare cluster of the band below it finds a place. A row that starts under the single via column of an M9
# strap left its M2 rail a stub that broke the end-of-line and minimum-area rules 375 times, so each column's
# halo edges stand clear of the strap centres.
set west_strip 11.7
set bank_channel 21.29
set east_strip 20.4
