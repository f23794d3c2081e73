# Core and die sides
# Written by scripts/floorplan_size.py from 16323 flip-flops taken as scan flip-flops, 1531361 um2 of cells and 542269 um2 of macros, 7345 um2 of spares (684 gates, 8 flip-flops, 160 ties) at 53%.
set core_side_um 1982
set die_side_um 2742
