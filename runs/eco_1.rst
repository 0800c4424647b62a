eco_1: release 1.2 made in metal on the released top
====================================================

Release 1.2 adds STATUS bit 3 ``RESET_SEEN`` and moves ID's revision to
0x02. The RTL change is ``eco/rtl.patch``: one ``clk`` register in
``u_status_sync``, set by every core reset and cleared by a STATUS read
whose returned reset flag is clear, its value in bit 3 of the STATUS read
word, and the 1.2 ID value in ``u_apb_regs``. The layout change is the edit
list ``flow/metal/vmul_top_eco.txt``, which ``make vmul_top-eco`` applies
to a copy of release 1.1's final top database (make_signoff_11's build,
same DEF sums as make_signoff_12) and routes incrementally.

Logic in spare cells
--------------------

Every cell comes from spare cluster 0 at (15.1, 87.1) um, 1 to 12 um from
the registers it serves. The nets were found by tracing the released final
netlist from ``return_data[3]``, ``reset_flag`` and the APB read data
registers:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Spare cell
     - Function
     - Inputs (released nets)
   * - ``spare_0_sdfhx1_0``
     - ``reset_seen``, QN only, on ``clknet_leaf_28_clk`` as the status
       registers
     - D from the AOI22, SI and SE from chain 0
   * - ``spare_0_aoi22x1_0``
     - D = ~(reset_n & (QN | status_read)), which sets the register under
       reset and clears it on a returning STATUS read
     - ``net10541`` (buffered core reset, as reset_flag's next state)
   * - ``spare_0_nor2x1_0``, ``spare_0_invx1_0``
     - take_access & STATUS decode, inverted
     - ``_05336_`` (~take_access), ``_05332_`` (~STATUS decode)
   * - ``spare_0_nand2x1_0``
     - reset_flag | request_write
     - QN of ``reset_flag`` and ``request_write``
   * - ``spare_0_nor2x1_1``
     - status_read, the register's clear
     - the two above
   * - ``spare_0_invx1_1``, ``spare_0_oai22x1_0``
     - read value bit 3 = 1.1's value | (STATUS decode & reset_seen), into
       both A inputs of ``_10911_`` (return_data[3]'s capture AND-OR)
     - ``_05347_`` (OP_COUNT and ERR_COUNT bit 3)
   * - ``spare_0_nand2x1_1``, ``spare_0_xnor2x1_0``, ``spare_0_xor2x1_0``
     - APB read data bits 8 and 9: XOR with the immediate ID read term
       ``net5019`` moves the one of ID bit 8 to bit 9
     - ``_05284_``, ``_05286_`` (next states of bits 8 and 9)

Under ``net5019`` bit 8's released next state is one and bit 9's zero,
which is why one XOR each is enough; equivalence proves it. Eleven of the
cluster's fourteen logic cells are used, and ``spare_0_bufx2_0``,
``spare_0_bufx4f_0`` and ``spare_0_icgx1_0`` stay on their ties. No wire
needed a buffer and no hold needed one. The flop is spliced into chain 0
between ``return_data[15]`` and ``return_data[16]``, both on its own clock
leaf and 0.7 to 1.3 um away, with ``return_data[15]``'s scan enable; the
chain grows from 716 to 717 flops and now inverts.

The stage
---------

``make THREADS=8 vmul_top-eco`` ran in 45 s::

    metal: 55504 cells unchanged, spare cells used: spare_0_aoi22x1_0 spare_0_invx1_0 spare_0_invx1_1 spare_0_nand2x1_0 spare_0_nand2x1_1 spare_0_nor2x1_0 spare_0_nor2x1_1 spare_0_oai22x1_0 spare_0_sdfhx1_0 spare_0_xnor2x1_0 spare_0_xor2x1_0
    metal: 24 nets routed again: _00104_ _02856_ _02857_ _05284_ _05286_ _05332_ _05336_ _05347_ net5019 spare_0_lo spare_0_hi net8468 net10541 eco_reset_seen_n ...
    metal: 0 nets without wires, 0 router markers, 0 antenna violations
    metal: spare_0_sdfhx1_0 spliced after u_status_sync.return_data[15]$_DFFE_PP_, before u_status_sync.return_data\[16\]$_DFFE_PP_, on chain 0 clk scan_in[0]

It writes the changed database, DEF, netlist, GDS and parasitics, the 1.2
chain record (``scan_chains.txt``), ``spare_cells.txt`` with the eleven
cells marked taken, and ``metal_edits.txt`` with every rewired pin and its
net.

Slack of the rewired pins
-------------------------

From the same stage, each mode timed in a session of its own with the
final parasitics (ps, setup at SS, hold at SS and FF). Spare pins had no
timing before the change.

.. list-table::
   :header-rows: 1
   :widths: 34 8 29 29

   * - Pin
     - Mode
     - Released 1.1
     - Changed 1.2
   * - ``_10911_/A2`` (return_data[3])
     - func
     - 461.5; 137.7 / 58.0
     - 403.5; 128.7 / 53.7
   * - ``u_apb_regs.apb_prdata[8]/D``
     - func
     - 684.9; 67.2 / 31.7
     - 594.6; 127.0 / 60.0
   * - ``u_apb_regs.apb_prdata[9]/D``
     - func
     - 656.7; 117.1 / 54.2
     - 571.9; 165.5 / 78.6
   * - ``spare_0_sdfhx1_0/D``
     - func
     - none
     - 591.6; 103.7 / 42.0
   * - ``spare_0_sdfhx1_0/SI``
     - shift
     - none
     - 9831.6; 74.3 / 27.5
   * - ``u_status_sync.return_data[16]/SI``
     - shift
     - 9834.2; 72.1 / 26.5
     - 9818.2; 81.1 / 31.0

Every pin that the list rewires, from ``build/vmul_top/logs/eco_slack_*.log``
(none where no path reaches the pin: a tie before the change, a pin held by
the mode's ``scan_en``, or a crossing from ``pclk`` that is timed for setup
alone)::

    pin                                          mode   1.1 setup SS; hold SS / FF 1.2 setup SS; hold SS / FF
    _10911_/A2                                   func   461.5; 137.7 / 58.0        403.5; 128.7 / 53.7
    _10911_/A2                                   shift  9518.5; 137.7 / 58.0       9460.5; 128.7 / 53.7
    _10911_/A3                                   func   458.6; 139.7 / 59.1        401.9; 130.6 / 54.8
    _10911_/A3                                   shift  9515.6; 139.7 / 59.1       9458.9; 130.6 / 54.8
    spare_0_aoi22x1_0/A1                         func   none                       471.3; 207.1 / 122.3
    spare_0_aoi22x1_0/A1                         shift  none                       9528.3; 207.1 / 122.3
    spare_0_aoi22x1_0/A2                         func   none                       721.7; 103.7 / 42.0
    spare_0_aoi22x1_0/A2                         shift  none                       9778.7; 103.7 / 42.0
    spare_0_aoi22x1_0/B1                         func   none                       472.0; 208.4 / 123.3
    spare_0_aoi22x1_0/B1                         shift  none                       9529.0; 208.4 / 123.3
    spare_0_aoi22x1_0/B2                         func   none                       591.6; 141.3 / 60.2
    spare_0_aoi22x1_0/B2                         shift  none                       9648.6; 141.3 / 60.2
    spare_0_invx1_0/A                            func   none                       591.6; 203.3 / 94.8
    spare_0_invx1_0/A                            shift  none                       9648.6; 203.3 / 94.8
    spare_0_invx1_1/A                            func   none                       401.9; 175.8 / 76.2
    spare_0_invx1_1/A                            shift  none                       9458.9; 175.8 / 76.2
    spare_0_nand2x1_0/A                          func   none                       659.6; 141.3 / 60.2
    spare_0_nand2x1_0/A                          shift  none                       9716.6; 141.3 / 60.2
    spare_0_nand2x1_0/B                          func   none                       694.4; none / none
    spare_0_nand2x1_0/B                          shift  none                       9751.4; none / none
    spare_0_nand2x1_1/A                          func   none                       4195.6; 184.4 / 91.0
    spare_0_nand2x1_1/A                          shift  none                       4195.6; 184.4 / 91.0
    spare_0_nor2x1_0/A                           func   none                       650.9; 203.3 / 94.8
    spare_0_nor2x1_0/A                           shift  none                       9707.9; 203.3 / 94.8
    spare_0_nor2x1_0/B                           func   none                       591.6; none / none
    spare_0_nor2x1_0/B                           shift  none                       9648.6; none / none
    spare_0_nor2x1_1/A                           func   none                       591.6; 203.3 / 94.8
    spare_0_nor2x1_1/A                           shift  none                       9648.6; 203.3 / 94.8
    spare_0_nor2x1_1/B                           func   none                       694.4; 141.3 / 60.2
    spare_0_nor2x1_1/B                           shift  none                       9751.4; 141.3 / 60.2
    spare_0_oai22x1_0/A1                         func   none                       610.7; none / none
    spare_0_oai22x1_0/A1                         shift  none                       9667.8; none / none
    spare_0_oai22x1_0/A2                         func   none                       671.8; 128.7 / 53.7
    spare_0_oai22x1_0/A2                         shift  none                       9728.8; 128.7 / 53.7
    spare_0_oai22x1_0/B1                         func   none                       401.9; 175.8 / 76.2
    spare_0_oai22x1_0/B1                         shift  none                       9458.9; 175.8 / 76.2
    spare_0_sdfhx1_0/D                           func   none                       591.6; 103.7 / 42.0
    spare_0_sdfhx1_0/D                           shift  none                       9648.6; 103.7 / 42.0
    spare_0_sdfhx1_0/SE                          func   none                       none; none / none
    spare_0_sdfhx1_0/SE                          shift  none                       none; none / none
    spare_0_sdfhx1_0/SI                          func   none                       774.6; 74.3 / 27.5
    spare_0_sdfhx1_0/SI                          shift  none                       9831.6; 74.3 / 27.5
    spare_0_xnor2x1_0/A                          func   none                       594.6; 127.0 / 60.0
    spare_0_xnor2x1_0/A                          shift  none                       9651.6; 127.0 / 60.0
    spare_0_xnor2x1_0/B                          func   none                       4195.6; 184.4 / 91.0
    spare_0_xnor2x1_0/B                          shift  none                       4195.6; 184.4 / 91.0
    spare_0_xor2x1_0/A                           func   none                       571.9; 165.5 / 78.6
    spare_0_xor2x1_0/A                           shift  none                       9628.9; 165.5 / 78.6
    spare_0_xor2x1_0/B                           func   none                       4230.6; 168.4 / 83.2
    spare_0_xor2x1_0/B                           shift  none                       4230.6; 168.4 / 83.2
    u_apb_regs.apb_prdata[8]$_SDFFE_PP0P_/D      func   684.9; 67.2 / 31.7         594.6; 127.0 / 60.0
    u_apb_regs.apb_prdata[8]$_SDFFE_PP0P_/D      shift  9741.9; 67.2 / 31.7        9651.6; 127.0 / 60.0
    u_apb_regs.apb_prdata[9]$_SDFFE_PP0P_/D      func   656.7; 117.1 / 54.2        571.9; 165.5 / 78.6
    u_apb_regs.apb_prdata[9]$_SDFFE_PP0P_/D      shift  9713.7; 117.1 / 54.2       9628.9; 165.5 / 78.6
    u_status_sync.return_data[16]$_DFFE_PP_/SI   func   777.2; 72.1 / 26.5         761.2; 81.1 / 31.0
    u_status_sync.return_data[16]$_DFFE_PP_/SI   shift  9834.2; 72.1 / 26.5        9818.2; 81.1 / 31.0

The least is the spare flop's SI hold at FF, 27.5 ps in both modes,
against the top's 10.9 ps. The stage times the APB ports with the
committed constraints, while sign-off gives them its own port budgets
(5 ns in ``shift``), so sign-off's worst shift setup on the read data path
is lower (release_1_2).

First sign-off
--------------

``signoff run signoff/vmul_top_eco.toml --only frozen,equiv,rtl,structure,constrained``
first failed only ``frozen``'s ``netlist`` item, naming 15 changed cells
(the eleven spares, ``_10911_``, APB read data bits 8 and 9 and
``return_data[16]``), which the table's ``except`` then listed. Equivalence
paired the spare flop with the patched RTL's ``reset_seen`` without a
setting::

    PASS  frozen       9 of 9 items passed, 32 s
            note: netlist: frozen.except allows 15 changes
    PASS  equiv        6 of 6 items passed, 36 s
    PASS  rtl          6 of 6 items passed, 38 s
    PASS  constrained  19 of 19 items passed, 235 s

The first whole run (eco_whole1, before the testbench patch) passed every
layout, timing, power, drop and equivalence check. ``bench``, ``gatesim``,
``coverage`` and ``mutants`` failed, as they must, because release 1.1's
testbench reads STATUS bit 3 as zero: the patched RTL returned 0x9 after
power-up where 0x1 was expected, which shows the new bit set by the reset.
