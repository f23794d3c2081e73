# Core and die sides
# Written by scripts/floorplan_size.py from 12943 flip-flops taken as scan flip-flops, 1258096 um2 of cells and 542269 um2 of macros at 53%.
set core_side_um 1844
set die_side_um 2604
