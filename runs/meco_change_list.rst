Change list of svu_lp_meco
==========================

Written by ``make meco-change-list`` (``eco/change_list.py``); do not edit.

This list compares the routing of svu_lp_meco's final DEF (``build/svu_lp_meco/results/final.def``) with that of svu_lp (``build/svu_lp/results/final.def``), and lists the spare cells and connections that the edit script reports (``build/svu_lp_meco/edit/edit.rpt``). Nets are matched by name and kind, regular or special. A net's wiring is the set of its wire segments, vias and patches, read from the NETS and SPECIALNETS sections. A segment is known by its layer, width or rule, style, mask and its two end points with their extensions, in either order, and a via by its name, point, mask and orientation. A via counts on its cut layer and on both metal layers of its enclosures, with its layers taken from the tech LEF and the DEF's VIAS section.

Spare instances used
--------------------

======================  =======================  ======  ======
Instance                Master                   X (um)  Y (um)
======================  =======================  ======  ======
``spare_g003_xor2_0``   ``XOR2x1_ASAP7_75t_L``   64.91   113.94
``spare_g033_xor2_0``   ``XOR2x1_ASAP7_75t_L``   35.59   107.46
``spare_g004_xor2_0``   ``XOR2x1_ASAP7_75t_L``   64.96   132.03
``spare_g002_xor2_0``   ``XOR2x1_ASAP7_75t_L``   65.39   96.12
``spare_g031_xor2_0``   ``XOR2x1_ASAP7_75t_L``   19.01   108.54
``spare_g003_xnor2_0``  ``XNOR2x1_ASAP7_75t_L``  62.80   113.67
``spare_g032_xor2_0``   ``XOR2x1_ASAP7_75t_L``   20.03   122.85
``spare_g006_xor2_0``   ``XOR2x1_ASAP7_75t_L``   83.86   114.21
``spare_g033_xnor2_0``  ``XNOR2x1_ASAP7_75t_L``  36.94   107.73
``spare_g039_xor2_0``   ``XOR2x1_ASAP7_75t_L``   47.14   76.14
``spare_g003_and4_0``   ``AND4x1_ASAP7_75t_L``   63.07   114.21
``spare_g004_and4_0``   ``AND4x1_ASAP7_75t_L``   64.53   132.30
``spare_g006_nor3_0``   ``NOR3x1_ASAP7_75t_L``   81.22   114.48
``spare_g033_inv_1``    ``INVx2_ASAP7_75t_L``    37.96   108.00
``spare_g033_inv_0``    ``INVx2_ASAP7_75t_L``    37.75   108.00
``spare_g003_inv_0``    ``INVx2_ASAP7_75t_L``    66.15   114.75
``spare_g003_inv_1``    ``INVx2_ASAP7_75t_L``    66.37   114.48
``spare_g002_inv_1``    ``INVx2_ASAP7_75t_L``    66.58   96.39
``spare_g002_inv_0``    ``INVx2_ASAP7_75t_L``    66.53   96.12
``spare_g031_inv_0``    ``INVx2_ASAP7_75t_L``    20.30   109.35
``spare_g031_inv_1``    ``INVx2_ASAP7_75t_L``    20.09   109.35
``spare_g032_inv_0``    ``INVx2_ASAP7_75t_L``    20.30   123.12
``spare_g002_and4_0``   ``AND4x1_ASAP7_75t_L``   64.04   96.39
``spare_g006_and4_0``   ``AND4x1_ASAP7_75t_L``   82.13   114.21
``spare_g003_and2_0``   ``AND2x2_ASAP7_75t_L``   65.02   114.48
``spare_g006_nand3_0``  ``NAND3x1_ASAP7_75t_L``  85.48   114.48
``spare_g007_and4_0``   ``AND4x1_ASAP7_75t_L``   82.30   132.57
``spare_g007_inv_1``    ``INVx2_ASAP7_75t_L``    84.56   132.30
``spare_g012_and2_0``   ``AND2x2_ASAP7_75t_L``   108.32  132.30
======================  =======================  ======  ======

New connections
---------------

======================  ===  =======================  =============================  ============
Instance                Pin  Master                   Net                            Previous net
======================  ===  =======================  =============================  ============
``spare_g003_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_038312_``                   -
``spare_g003_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_022329_``                   -
``spare_g003_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_equal_0``               -
``spare_g033_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_038316_``                   -
``spare_g033_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_022330_``                   -
``spare_g033_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_equal_1``               -
``spare_g004_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_046048_``                   -
``spare_g004_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_022331_``                   -
``spare_g004_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_equal_2``               -
``spare_g002_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_046044_``                   -
``spare_g002_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_022332_``                   -
``spare_g002_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_equal_3``               -
``spare_g031_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_041078_``                   -
``spare_g031_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_022333_``                   -
``spare_g031_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_equal_4``               -
``spare_g003_xnor2_0``  A    ``XNOR2x1_ASAP7_75t_L``  ``_046036_``                   -
``spare_g003_xnor2_0``  B    ``XNOR2x1_ASAP7_75t_L``  ``_011621_``                   -
``spare_g003_xnor2_0``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_5``               -
``spare_g032_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_046034_``                   -
``spare_g032_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_022334_``                   -
``spare_g032_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_equal_6``               -
``spare_g006_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_046040_``                   -
``spare_g006_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_022335_``                   -
``spare_g006_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_equal_7``               -
``spare_g033_xnor2_0``  A    ``XNOR2x1_ASAP7_75t_L``  ``_046042_``                   -
``spare_g033_xnor2_0``  B    ``XNOR2x1_ASAP7_75t_L``  ``_022237_``                   -
``spare_g033_xnor2_0``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_differ_8``              -
``spare_g039_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_046039_``                   -
``spare_g039_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_022336_``                   -
``spare_g039_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_differ_9``              -
``spare_g003_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_equal_0``               -
``spare_g003_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_equal_1``               -
``spare_g003_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_equal_2``               -
``spare_g003_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_equal_3``               -
``spare_g003_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_equal_low``             -
``spare_g004_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_equal_4``               -
``spare_g004_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_equal_5``               -
``spare_g004_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_equal_6``               -
``spare_g004_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_equal_7``               -
``spare_g004_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_equal_high``            -
``spare_g006_nor3_0``   A    ``NOR3x1_ASAP7_75t_L``   ``meco_differ_8``              -
``spare_g006_nor3_0``   B    ``NOR3x1_ASAP7_75t_L``   ``meco_differ_9``              -
``spare_g006_nor3_0``   C    ``NOR3x1_ASAP7_75t_L``   ``_060584_``                   -
``spare_g006_nor3_0``   Y    ``NOR3x1_ASAP7_75t_L``   ``meco_equal_top``             -
``spare_g033_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_022329_``                   -
``spare_g033_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_0``           -
``spare_g033_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_022330_``                   -
``spare_g033_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_1``           -
``spare_g003_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_022331_``                   -
``spare_g003_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_2``           -
``spare_g003_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_022332_``                   -
``spare_g003_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_3``           -
``spare_g002_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_022333_``                   -
``spare_g002_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_4``           -
``spare_g002_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_022334_``                   -
``spare_g002_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_6``           -
``spare_g031_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_022335_``                   -
``spare_g031_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_7``           -
``spare_g031_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_022237_``                   -
``spare_g031_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_8``           -
``spare_g032_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_022336_``                   -
``spare_g032_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_9``           -
``spare_g002_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_0``           -
``spare_g002_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_1``           -
``spare_g002_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_2``           -
``spare_g002_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_3``           -
``spare_g002_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_low_zero_low``          -
``spare_g006_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_4``           -
``spare_g006_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``_011621_``                   -
``spare_g006_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_6``           -
``spare_g006_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_7``           -
``spare_g006_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_low_zero_high``         -
``spare_g003_and2_0``   A    ``AND2x2_ASAP7_75t_L``   ``meco_low_clear_8``           -
``spare_g003_and2_0``   B    ``AND2x2_ASAP7_75t_L``   ``meco_low_clear_9``           -
``spare_g003_and2_0``   Y    ``AND2x2_ASAP7_75t_L``   ``meco_low_zero_top``          -
``spare_g006_nand3_0``  A    ``NAND3x1_ASAP7_75t_L``  ``meco_low_zero_low``          -
``spare_g006_nand3_0``  B    ``NAND3x1_ASAP7_75t_L``  ``meco_low_zero_high``         -
``spare_g006_nand3_0``  C    ``NAND3x1_ASAP7_75t_L``  ``meco_low_zero_top``          -
``spare_g006_nand3_0``  Y    ``NAND3x1_ASAP7_75t_L``  ``meco_low_nonzero``           -
``spare_g007_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_equal_low``             -
``spare_g007_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_equal_high``            -
``spare_g007_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_equal_top``             -
``spare_g007_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_low_nonzero``           -
``spare_g007_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_fill_request_blocked``  -
``spare_g007_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``meco_fill_request_blocked``  -
``spare_g007_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_fill_request_allowed``  -
``spare_g012_and2_0``   A    ``AND2x2_ASAP7_75t_L``   ``_024377_``                   -
``spare_g012_and2_0``   B    ``AND2x2_ASAP7_75t_L``   ``meco_fill_request_allowed``  -
``spare_g012_and2_0``   Y    ``AND2x2_ASAP7_75t_L``   ``meco_fill_request_term``     -
``_107710_``            C    ``AND5x1_ASAP7_75t_L``   ``meco_fill_request_term``     ``_024377_``
======================  ===  =======================  =============================  ============

Notes of the edit
-----------------

The edit script's notes on polarity and taps, as it wrote them::

    polarity: u_ctrl.u_spill.fill_page_request$_SDFF_PP0_ D carries the request
    polarity: u_ctrl.u_spill.fill_page_first$_SDFF_PP0_ D carries the waiting fill
    tap: 21 of the 365 nets behind the count_ahead flops follow a bit of the free count in all 28 cases
    tap: u_ctrl.u_allocator.free_count[0] from net _038312_ (complement)
    tap: u_regs.cfg_spill_low\[0\]$_SDFFE_PP0P_ from net _022329_ (true)
    tap: u_ctrl.u_allocator.free_count[1] from net _038316_ (complement)
    tap: u_regs.cfg_spill_low\[1\]$_SDFFE_PP0P_ from net _022330_ (true)
    tap: u_ctrl.u_allocator.free_count[2] from net _046048_ (complement)
    tap: u_regs.cfg_spill_low\[2\]$_SDFFE_PP0P_ from net _022331_ (true)
    tap: u_ctrl.u_allocator.free_count[3] from net _046044_ (complement)
    tap: u_regs.cfg_spill_low\[3\]$_SDFFE_PP0P_ from net _022332_ (true)
    tap: u_ctrl.u_allocator.free_count[4] from net _041078_ (complement)
    tap: u_regs.cfg_spill_low\[4\]$_SDFFE_PP0P_ from net _022333_ (true)
    tap: u_ctrl.u_allocator.free_count[5] from net _046036_ (complement)
    tap: u_regs.cfg_spill_low\[5\]$_SDFFE_PP1P_ is taken from a net with a scan input or a hold buffer
    tap: u_regs.cfg_spill_low\[5\]$_SDFFE_PP1P_ from net _011621_ (complement)
    tap: u_ctrl.u_allocator.free_count[6] from net _046034_ (complement)
    tap: u_regs.cfg_spill_low\[6\]$_SDFFE_PP0P_ from net _022334_ (true)
    tap: u_ctrl.u_allocator.free_count[7] from net _046040_ (complement)
    tap: u_regs.cfg_spill_low\[7\]$_SDFFE_PP0P_ from net _022335_ (true)
    tap: u_ctrl.u_allocator.free_count[8] from net _046042_ (complement)
    tap: u_regs.cfg_spill_low\[8\]$_SDFFE_PP0P_ from net _022237_ (true)
    tap: u_ctrl.u_allocator.free_count[9] from net _046039_ (true)
    tap: u_regs.cfg_spill_low\[9\]$_SDFFE_PP0P_ from net _022336_ (true)
    tap: the waiting fill from net _060584_

Nets whose wiring changed
-------------------------

The wiring of 66 nets differs between the two DEFs. Of these, 37 are in both DEFs, 29 are in the ECO only and 0 in the base only. The edit script names 66 changed nets. Lengths are the sums of the segments' centre lines, without extensions.

=============================  =======  ========  ====================  ====================  ==================  =================  =======  =====
Net                            Kind     Change    Layers before         Layers after          Length before (um)  Length after (um)  Removed  Added
=============================  =======  ========  ====================  ====================  ==================  =================  =======  =====
``_011621_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  7.719               45.032             1        71
``_022237_``                   regular  changed   M1 V1 M2              M1 V1 M2 V2 M3 V3 M4  0.216               29.367             0        47
``_022329_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  0.180               33.912             0        32
``_022330_``                   regular  changed   M1 V1 M2              M1 V1 M2 V2 M3 V3 M4  0.324               16.200             0        25
``_022331_``                   regular  changed   M1 V1 M2              M1 V1 M2 V2 M3 V3 M4  0.324               38.601             1        57
``_022332_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  0.234               41.835             0        46
``_022333_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  0.450               66.789             1        64
``_022334_``                   regular  changed   M1 V1 M2              M1 V1 M2 V2 M3 V3 M4  0.324               74.436             2        65
``_022335_``                   regular  changed   M1 V1 M2              M1 V1 M2 V2 M3 V3 M4  0.216               76.155             1        124
``_022336_``                   regular  changed   M1 V1 M2              M1 V1 M2 V2 M3 V3 M4  0.270               76.140             0        59
``_024377_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  9.774               8.493              26       35
``_038312_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  3.366               12.357             1        14
``_038316_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  5.058               27.264             1        25
``_041078_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  7.200               43.559             1        35
``_046034_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  10.917              53.055             1        19
``_046036_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  8.283               17.100             1        9
``_046039_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  3.069               42.344             0        44
``_046040_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  6.840               42.333             1        55
``_046042_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  9.702               24.900             0        21
``_046044_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  0.630               28.998             0        30
``_046048_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  14.625              38.439             0        29
``_060584_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  12.165              60.864             6        40
``meco_differ_8``              regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   53.124             0        67
``meco_differ_9``              regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   76.722             0        91
``meco_equal_0``               regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   2.232              0        11
``meco_equal_1``               regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   36.324             0        52
``meco_equal_2``               regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   20.304             0        31
``meco_equal_3``               regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   21.492             0        40
``meco_equal_4``               regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   71.304             0        63
``meco_equal_5``               regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   20.628             0        31
``meco_equal_6``               regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   77.808             0        32
``meco_equal_7``               regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   38.874             0        43
``meco_equal_high``            regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   18.312             0        19
``meco_equal_low``             regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   39.168             0        39
``meco_equal_top``             regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   21.384             0        53
``meco_fill_request_allowed``  regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   67.692             0        51
``meco_fill_request_blocked``  regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   2.556              0        12
``meco_fill_request_term``     regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   3.798              0        16
``meco_low_clear_0``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   38.226             0        23
``meco_low_clear_1``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   40.224             0        60
``meco_low_clear_2``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   20.412             0        28
``meco_low_clear_3``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   20.286             0        35
``meco_low_clear_4``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   34.032             0        59
``meco_low_clear_6``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   36.750             0        77
``meco_low_clear_7``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   72.546             0        97
``meco_low_clear_8``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   52.524             0        67
``meco_low_clear_9``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   58.908             0        39
``meco_low_nonzero``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   22.824             0        36
``meco_low_zero_high``         regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   3.636              0        11
``meco_low_zero_low``          regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   41.820             0        67
``meco_low_zero_top``          regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   21.557             0        48
``spare_g002_hi``              regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  3.924               4.357              27       49
``spare_g002_lo``              regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  7.884               7.512              61       59
``spare_g003_hi``              regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  6.246               5.730              43       26
``spare_g003_lo``              regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  8.001               6.300              69       48
``spare_g004_hi``              regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  4.687               4.183              37       31
``spare_g004_lo``              regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  6.012               4.845              38       44
``spare_g006_hi``              regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  4.950               2.343              32       21
``spare_g006_lo``              regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  9.090               7.224              68       73
``spare_g007_hi``              regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  6.343               6.205              45       39
``spare_g007_lo``              regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  6.813               7.302              72       86
``spare_g012_hi``              regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  5.076               4.919              29       39
``spare_g031_lo``              regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  9.245               7.298              54       53
``spare_g032_lo``              regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  7.698               5.850              67       72
``spare_g033_lo``              regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  7.614               6.765              74       75
``spare_g039_lo``              regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  8.055               7.125              69       84
=============================  =======  ========  ====================  ====================  ==================  =================  =======  =====

Layers changed
--------------

Removed and added count the routing elements with a shape on the layer, and nets counts the nets with such an element.

=====  =====  =======  =====  ====
Layer  Type   Removed  Added  Nets
=====  =====  =======  =====  ====
M1     metal  151      175    64
V1     via    151      175    64
M2     metal  643      915    66
V2     via    192      378    66
M3     metal  369      2012   66
V3     via    12       914    66
M4     metal  21       1408   66
V4     via    0        0      0
M5     metal  0        0      0
V5     via    0        0      0
M6     metal  0        0      0
V6     via    0        0      0
M7     metal  0        0      0
V7     via    0        0      0
M8     metal  0        0      0
V8     via    0        0      0
M9     metal  0        0      0
V9     via    0        0      0
Pad    metal  0        0      0
=====  =====  =======  =====  ====

The fix changes 7 layers, which is its mask count (M1 V1 M2 V2 M3 V3 M4), and leaves V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad unchanged.

Summary
-------

::

    change list: 29 spare cells, 66 nets rewired, layers changed: M1 V1 M2 V2 M3 V3 M4; unchanged: V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
