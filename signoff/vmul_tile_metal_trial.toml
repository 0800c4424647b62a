# Trial metal-only change of the tile, judged against the released layout
# Run with -D layout= naming the changed layout's folder. Every cell and
# connection of the released netlist is kept but those of the cells that
# the change rewires, and the base layers keep every cell in its place.
include = ["signoff/vmul_tile.toml"]
name = "vmul_tile"

[frozen]
start = "build/vmul_tile/final/vmul_tile.def"
keep = ["netlist", "logic", "clock_tree", "base_layers", "ports", "pins", "pin_order", "outline"]
except = ["spare_3_invx1_0", "spare_3_invx1_1", "r3_ctrl[10]$_DFF_P_"]
reason = "the change joins two spare inverters of cluster 3 before this register's data pin"
