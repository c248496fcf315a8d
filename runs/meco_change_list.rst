Change list of svu_lp_meco
==========================

Written by ``make meco-change-list`` (``eco/change_list.py``); do not edit.

This list compares the routing of svu_lp_meco's final DEF (``build/svu_lp_meco/results/final.def``) with that of svu_lp (``build/svu_lp/results/final.def``), and lists the spare cells and connections that the edit script reports (``build/svu_lp_meco/edit/edit.rpt``). Nets are matched by name and kind, regular or special. A net's wiring is the set of its wire segments, vias and patches, read from the NETS and SPECIALNETS sections. A segment is known by its layer, width or rule, style, mask and its two end points with their extensions, in either order, and a via by its name, point, mask and orientation. A via counts on its cut layer and on both metal layers of its enclosures, with its layers taken from the tech LEF and the DEF's VIAS section.

Spare instances used
--------------------

======================  =======================  ======  ======
Instance                Master                   X (um)  Y (um)
======================  =======================  ======  ======
``spare_g034_xor2_0``   ``XOR2x1_ASAP7_75t_L``   29.16   102.33
``spare_g034_xnor2_1``  ``XNOR2x1_ASAP7_75t_L``  28.78   102.06
``spare_g004_xor2_0``   ``XOR2x1_ASAP7_75t_L``   73.87   105.84
``spare_g004_xnor2_0``  ``XNOR2x1_ASAP7_75t_L``  72.41   105.30
``spare_g032_xor2_0``   ``XOR2x1_ASAP7_75t_L``   14.74   102.06
``spare_g035_xor2_0``   ``XOR2x1_ASAP7_75t_L``   22.46   117.45
``spare_g034_xnor2_0``  ``XNOR2x1_ASAP7_75t_L``  28.13   102.06
``spare_g032_xnor2_1``  ``XNOR2x1_ASAP7_75t_L``  14.31   102.33
``spare_g032_xnor2_0``  ``XNOR2x1_ASAP7_75t_L``  13.01   102.06
``spare_g033_xor2_0``   ``XOR2x1_ASAP7_75t_L``   14.80   117.45
``spare_g004_and4_0``   ``AND4x1_ASAP7_75t_L``   73.17   105.84
``spare_g034_and4_0``   ``AND4x1_ASAP7_75t_L``   28.62   102.33
``spare_g004_nor3_0``   ``NOR3x1_ASAP7_75t_L``   72.04   105.84
``spare_g034_inv_1``    ``INVx2_ASAP7_75t_L``    30.83   102.87
``spare_g034_inv_0``    ``INVx2_ASAP7_75t_L``    30.62   102.87
``spare_g035_inv_0``    ``INVx2_ASAP7_75t_L``    23.49   117.45
``spare_g032_inv_1``    ``INVx2_ASAP7_75t_L``    15.82   103.14
``spare_g032_inv_0``    ``INVx2_ASAP7_75t_L``    15.61   102.60
``spare_g035_inv_1``    ``INVx2_ASAP7_75t_L``    22.79   117.72
``spare_g033_inv_0``    ``INVx2_ASAP7_75t_L``    15.50   117.99
``spare_g033_inv_1``    ``INVx2_ASAP7_75t_L``    15.28   117.99
``spare_g038_inv_0``    ``INVx2_ASAP7_75t_L``    11.45   76.41
``spare_g035_and4_0``   ``AND4x1_ASAP7_75t_L``   22.09   117.99
``spare_g042_and4_0``   ``AND4x1_ASAP7_75t_L``   47.30   135.81
``spare_g003_and2_0``   ``AND2x2_ASAP7_75t_L``   72.68   90.99
``spare_g004_nand3_0``  ``NAND3x1_ASAP7_75t_L``  75.06   105.84
``spare_g009_and4_0``   ``AND4x1_ASAP7_75t_L``   87.70   106.11
``spare_g014_inv_0``    ``INVx2_ASAP7_75t_L``    104.87  106.38
``spare_g017_and2_0``   ``AND2x2_ASAP7_75t_L``   118.15  106.11
======================  =======================  ======  ======

New connections
---------------

======================  ===  =======================  =============================  ============
Instance                Pin  Master                   Net                            Previous net
======================  ===  =======================  =============================  ============
``spare_g034_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``net7255``                    -
``spare_g034_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_020734_``                   -
``spare_g034_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_equal_0``               -
``spare_g034_xnor2_1``  A    ``XNOR2x1_ASAP7_75t_L``  ``net7256``                    -
``spare_g034_xnor2_1``  B    ``XNOR2x1_ASAP7_75t_L``  ``_020735_``                   -
``spare_g034_xnor2_1``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_1``               -
``spare_g004_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_011619_``                   -
``spare_g004_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_020736_``                   -
``spare_g004_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_equal_2``               -
``spare_g004_xnor2_0``  A    ``XNOR2x1_ASAP7_75t_L``  ``_019627_``                   -
``spare_g004_xnor2_0``  B    ``XNOR2x1_ASAP7_75t_L``  ``_019621_``                   -
``spare_g004_xnor2_0``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_3``               -
``spare_g032_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_011621_``                   -
``spare_g032_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_019622_``                   -
``spare_g032_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_equal_4``               -
``spare_g035_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_019629_``                   -
``spare_g035_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_011612_``                   -
``spare_g035_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_equal_5``               -
``spare_g034_xnor2_0``  A    ``XNOR2x1_ASAP7_75t_L``  ``_019630_``                   -
``spare_g034_xnor2_0``  B    ``XNOR2x1_ASAP7_75t_L``  ``_019623_``                   -
``spare_g034_xnor2_0``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_6``               -
``spare_g032_xnor2_1``  A    ``XNOR2x1_ASAP7_75t_L``  ``_019631_``                   -
``spare_g032_xnor2_1``  B    ``XNOR2x1_ASAP7_75t_L``  ``_019624_``                   -
``spare_g032_xnor2_1``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_7``               -
``spare_g032_xnor2_0``  A    ``XNOR2x1_ASAP7_75t_L``  ``_011625_``                   -
``spare_g032_xnor2_0``  B    ``XNOR2x1_ASAP7_75t_L``  ``_019625_``                   -
``spare_g032_xnor2_0``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_differ_8``              -
``spare_g033_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_019633_``                   -
``spare_g033_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_019626_``                   -
``spare_g033_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_differ_9``              -
``spare_g004_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_equal_0``               -
``spare_g004_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_equal_1``               -
``spare_g004_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_equal_2``               -
``spare_g004_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_equal_3``               -
``spare_g004_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_equal_low``             -
``spare_g034_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_equal_4``               -
``spare_g034_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_equal_5``               -
``spare_g034_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_equal_6``               -
``spare_g034_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_equal_7``               -
``spare_g034_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_equal_high``            -
``spare_g004_nor3_0``   A    ``NOR3x1_ASAP7_75t_L``   ``meco_differ_8``              -
``spare_g004_nor3_0``   B    ``NOR3x1_ASAP7_75t_L``   ``meco_differ_9``              -
``spare_g004_nor3_0``   C    ``NOR3x1_ASAP7_75t_L``   ``_050403_``                   -
``spare_g004_nor3_0``   Y    ``NOR3x1_ASAP7_75t_L``   ``meco_equal_top``             -
``spare_g034_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_020734_``                   -
``spare_g034_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_0``           -
``spare_g034_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_020735_``                   -
``spare_g034_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_1``           -
``spare_g035_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_020736_``                   -
``spare_g035_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_2``           -
``spare_g032_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_019621_``                   -
``spare_g032_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_3``           -
``spare_g032_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_019622_``                   -
``spare_g032_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_4``           -
``spare_g035_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_019623_``                   -
``spare_g035_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_6``           -
``spare_g033_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_019624_``                   -
``spare_g033_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_7``           -
``spare_g033_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_019625_``                   -
``spare_g033_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_8``           -
``spare_g038_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_019626_``                   -
``spare_g038_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_9``           -
``spare_g035_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_0``           -
``spare_g035_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_1``           -
``spare_g035_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_2``           -
``spare_g035_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_3``           -
``spare_g035_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_low_zero_low``          -
``spare_g042_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_4``           -
``spare_g042_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``_011612_``                   -
``spare_g042_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_6``           -
``spare_g042_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_7``           -
``spare_g042_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_low_zero_high``         -
``spare_g003_and2_0``   A    ``AND2x2_ASAP7_75t_L``   ``meco_low_clear_8``           -
``spare_g003_and2_0``   B    ``AND2x2_ASAP7_75t_L``   ``meco_low_clear_9``           -
``spare_g003_and2_0``   Y    ``AND2x2_ASAP7_75t_L``   ``meco_low_zero_top``          -
``spare_g004_nand3_0``  A    ``NAND3x1_ASAP7_75t_L``  ``meco_low_zero_low``          -
``spare_g004_nand3_0``  B    ``NAND3x1_ASAP7_75t_L``  ``meco_low_zero_high``         -
``spare_g004_nand3_0``  C    ``NAND3x1_ASAP7_75t_L``  ``meco_low_zero_top``          -
``spare_g004_nand3_0``  Y    ``NAND3x1_ASAP7_75t_L``  ``meco_low_nonzero``           -
``spare_g009_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_equal_low``             -
``spare_g009_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_equal_high``            -
``spare_g009_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_equal_top``             -
``spare_g009_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_low_nonzero``           -
``spare_g009_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_fill_request_blocked``  -
``spare_g014_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``meco_fill_request_blocked``  -
``spare_g014_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_fill_request_allowed``  -
``spare_g017_and2_0``   A    ``AND2x2_ASAP7_75t_L``   ``_052639_``                   -
``spare_g017_and2_0``   B    ``AND2x2_ASAP7_75t_L``   ``meco_fill_request_allowed``  -
``spare_g017_and2_0``   Y    ``AND2x2_ASAP7_75t_L``   ``meco_fill_request_term``     -
``_100928_``            A    ``AND5x1_ASAP7_75t_L``   ``meco_fill_request_term``     ``_052639_``
======================  ===  =======================  =============================  ============

Notes of the edit
-----------------

The edit script's notes on polarity and taps, as it wrote them::

    polarity: u_ctrl.u_spill.fill_page_request$_SDFF_PP0_ D carries the request
    polarity: u_ctrl.u_spill.fill_page_first$_SDFF_PP0_ D carries the waiting fill
    tap: u_ctrl.u_allocator.free_count\[0\]$_SDFF_PP0_ from net net7255 (complement)
    tap: u_regs.cfg_spill_low\[0\]$_SDFFE_PP0P_ from net _020734_ (true)
    tap: u_ctrl.u_allocator.free_count\[1\]$_SDFF_PP0_ from net net7256 (true)
    tap: u_regs.cfg_spill_low\[1\]$_SDFFE_PP0P_ from net _020735_ (true)
    tap: u_ctrl.u_allocator.free_count\[2\]$_SDFF_PP0_ from net _011619_ (complement)
    tap: u_regs.cfg_spill_low\[2\]$_SDFFE_PP0P_ from net _020736_ (true)
    tap: u_ctrl.u_allocator.free_count\[3\]$_SDFF_PP0_ from net _019627_ (true)
    tap: u_regs.cfg_spill_low\[3\]$_SDFFE_PP0P_ from net _019621_ (true)
    tap: u_ctrl.u_allocator.free_count\[4\]$_SDFF_PP0_ is taken from a net with a scan input or a hold buffer
    tap: u_ctrl.u_allocator.free_count\[4\]$_SDFF_PP0_ from net _011621_ (complement)
    tap: u_regs.cfg_spill_low\[4\]$_SDFFE_PP0P_ from net _019622_ (true)
    tap: u_ctrl.u_allocator.free_count\[5\]$_SDFF_PP0_ from net _019629_ (true)
    tap: u_regs.cfg_spill_low\[5\]$_SDFFE_PP1P_ is taken from a net with a scan input or a hold buffer
    tap: u_regs.cfg_spill_low\[5\]$_SDFFE_PP1P_ from net _011612_ (complement)
    tap: u_ctrl.u_allocator.free_count\[6\]$_SDFF_PP0_ is taken from a net with wires above M4
    tap: u_ctrl.u_allocator.free_count\[6\]$_SDFF_PP0_ from net _019630_ (true)
    tap: u_regs.cfg_spill_low\[6\]$_SDFFE_PP0P_ from net _019623_ (true)
    tap: u_ctrl.u_allocator.free_count\[7\]$_SDFF_PP1_ from net _019631_ (true)
    tap: u_regs.cfg_spill_low\[7\]$_SDFFE_PP0P_ from net _019624_ (true)
    tap: u_ctrl.u_allocator.free_count\[8\]$_SDFF_PP1_ is taken from a net with a scan input or a hold buffer
    tap: u_ctrl.u_allocator.free_count\[8\]$_SDFF_PP1_ from net _011625_ (complement)
    tap: u_regs.cfg_spill_low\[8\]$_SDFFE_PP0P_ from net _019625_ (true)
    tap: u_ctrl.u_allocator.free_count\[9\]$_SDFF_PP0_ from net _019633_ (true)
    tap: u_regs.cfg_spill_low\[9\]$_SDFFE_PP0P_ from net _019626_ (true)
    tap: the waiting fill from net _050403_

Nets whose wiring changed
-------------------------

The wiring of 65 nets differs between the two DEFs. Of these, 36 are in both DEFs, 29 are in the ECO only and 0 in the base only. The edit script names 65 changed nets. Lengths are the sums of the segments' centre lines, without extensions.

=============================  =======  ========  ==========================  ==========================  ==================  =================  =======  =====
Net                            Kind     Change    Layers before               Layers after                Length before (um)  Length after (um)  Removed  Added
=============================  =======  ========  ==========================  ==========================  ==================  =================  =======  =====
``_011612_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4        M1 V1 M2 V2 M3 V3 M4        8.067               75.012             0        26
``_011619_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        0.270               3.546              0        9
``_011621_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4        M1 V1 M2 V2 M3 V3 M4        4.200               21.954             1        22
``_011625_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4        M1 V1 M2 V2 M3 V3 M4        7.596               26.952             1        24
``_019621_``                   regular  changed   M1 V1 M2                    M1 V1 M2 V2 M3 V3 M4        0.162               62.667             0        57
``_019622_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        0.270               17.223             0        34
``_019623_``                   regular  changed   M1 V1 M2                    M1 V1 M2 V2 M3 V3 M4        0.162               23.709             1        28
``_019624_``                   regular  changed   M1 V1 M2                    M1 V1 M2 V2 M3 V3 M4        0.162               30.537             0        37
``_019625_``                   regular  changed   M1 V1 M2                    M1 V1 M2 V2 M3 V3 M4        0.162               32.955             0        44
``_019626_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        0.234               63.351             0        26
``_019627_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        0.234               3.150              0        10
``_019629_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        1.602               27.180             0        17
``_019630_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4 V4 M5  M1 V1 M2 V2 M3 V3 M4 V4 M5  11.178              16.923             1        13
``_019631_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        0.882               21.117             2        19
``_019633_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        0.936               36.774             0        34
``_020734_``                   regular  changed   M1 V1 M2                    M1 V1 M2 V2 M3 V3 M4        0.162               5.079              1        17
``_020735_``                   regular  changed   M1 V1 M2                    M1 V1 M2 V2 M3 V3 M4        0.162               6.138              0        16
``_020736_``                   regular  changed   M1 V1 M2                    M1 V1 M2 V2 M3 V3 M4        0.324               70.719             0        78
``_050403_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4        M1 V1 M2 V2 M3 V3 M4        11.985              81.615             0        77
``_052639_``                   regular  changed   M1 V1 M2                    M1 V1 M2 V2 M3 V3 M4        1.091               22.055             3        37
``meco_differ_8``              regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   66.678             0        97
``meco_differ_9``              regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   76.062             0        124
``meco_equal_0``               regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   52.284             0        83
``meco_equal_1``               regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   52.620             0        71
``meco_equal_2``               regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   1.074              0        11
``meco_equal_3``               regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   1.134              0        11
``meco_equal_4``               regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   14.490             0        31
``meco_equal_5``               regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   22.254             0        27
``meco_equal_6``               regular  ECO only  -                           M1 V1 M2 V2 M3              -                   0.342              0        7
``meco_equal_7``               regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   14.484             0        28
``meco_equal_high``            regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   67.134             0        81
``meco_equal_low``             regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   16.626             0        44
``meco_equal_top``             regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   17.154             0        35
``meco_fill_request_allowed``  regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   13.854             0        28
``meco_fill_request_blocked``  regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   17.520             0        25
``meco_fill_request_term``     regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   21.510             0        35
``meco_low_clear_0``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   24.942             0        37
``meco_low_clear_1``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   24.546             0        29
``meco_low_clear_2``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   1.800              0        11
``meco_low_clear_3``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   21.546             0        28
``meco_low_clear_4``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   66.432             0        39
``meco_low_clear_6``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   55.308             0        35
``meco_low_clear_7``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   62.196             0        36
``meco_low_clear_8``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   86.448             0        72
``meco_low_clear_9``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   77.034             0        47
``meco_low_nonzero``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   13.056             0        24
``meco_low_zero_high``         regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   59.304             0        55
``meco_low_zero_low``          regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   73.758             0        127
``meco_low_zero_top``          regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   17.687             0        23
``net7255``                    regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        1.980               5.634              1        12
``net7256``                    regular  changed   M1 V1 M2 V2 M3 V3 M4        M1 V1 M2 V2 M3 V3 M4        11.619              16.083             1        7
``spare_g003_hi``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        5.148               4.540              28       36
``spare_g004_hi``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        4.219               3.066              41       27
``spare_g004_lo``              regular  changed   M1 V1 M2 V2 M3 V3 M4        M1 V1 M2 V2 M3 V3 M4        7.755               7.146              74       57
``spare_g009_hi``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        5.994               6.001              27       24
``spare_g014_lo``              regular  changed   M1 V1 M2 V2 M3 V3 M4        M1 V1 M2 V2 M3 V3 M4        8.787               9.474              47       80
``spare_g017_hi``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        4.986               4.882              31       30
``spare_g032_lo``              regular  changed   M1 V1 M2 V2 M3 V3 M4        M1 V1 M2 V2 M3 V3 M4        8.247               5.973              81       70
``spare_g033_lo``              regular  changed   M1 V1 M2 V2 M3 V3 M4        M1 V1 M2 V2 M3 V3 M4        6.840               5.696              73       72
``spare_g034_hi``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        5.497               5.308              44       41
``spare_g034_lo``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        9.738               6.549              75       59
``spare_g035_hi``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        3.654               3.459              24       20
``spare_g035_lo``              regular  changed   M1 V1 M2 V2 M3 V3 M4        M1 V1 M2 V2 M3 V3 M4        6.243               5.439              68       69
``spare_g038_lo``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        7.812               6.624              69       73
``spare_g042_hi``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        3.924               3.573              32       27
=============================  =======  ========  ==========================  ==========================  ==================  =================  =======  =====

Layers changed
--------------

Removed and added count the routing elements with a shape on the layer, and nets counts the nets with such an element.

=====  =====  =======  =====  ====
Layer  Type   Removed  Added  Nets
=====  =====  =======  =====  ====
M1     metal  136      163    61
V1     via    136      163    61
M2     metal  567      750    65
V2     via    171      291    65
M3     metal  325      1731   65
V3     via    7        817    64
M4     metal  12       1257   64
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

    change list: 29 spare cells, 65 nets rewired, layers changed: M1 V1 M2 V2 M3 V3 M4; unchanged: V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
