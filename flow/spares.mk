# Spare cell mix of both levels

# Size a cluster for one late fix
# A fix of one added register bit with its next-state logic (the flop, an
# AND-OR select, an inverter and a gating term) and one changed compare
# (an XOR or XNOR per bit and a NAND or NOR to merge it), with a clock gate
# for a new enable and two buffer strengths to drive the wires to and from
# the cluster. Every input hangs on the cluster's own TIELO or TIEHI.
export SPARE_MIX = SDFHx1_ASAP7_75t_R:1 ICGx1_ASAP7_75t_R:1 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 \
  AOI22x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:1 XNOR2x1_ASAP7_75t_R:1 XOR2x1_ASAP7_75t_R:1 \
  INVx1_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:1 BUFx4f_ASAP7_75t_R:1
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SPARE_CLOCK_PORT = clk
