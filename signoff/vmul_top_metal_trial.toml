# Trial metal-only change of the top, judged against the released layout
# Run with -D layout= naming the changed layout's folder. Every cell and
# connection of the released netlist is kept but those of the cells that
# the change rewires, and the base layers keep every cell in its place.
include = ["signoff/vmul_top.toml"]
name = "vmul_top"

[frozen]
start = "build/vmul_top/pnr/results/asap7/vmul_top/base/6_final.def"
keep = ["netlist", "logic", "clock_tree", "base_layers", "ports", "pins", "pin_order", "outline"]
except = ["spare_5_invx1_0", "spare_5_invx1_1", "u_scoreboard.meta_vd[4][0]$_DFF_P_"]
reason = "the change joins two spare inverters of cluster 5 before this register's data pin"
