Change list of svu_lp_meco
==========================

Written by ``make meco-change-list`` (``eco/change_list.py``); do not edit.

This list compares the routing of svu_lp_meco's final DEF (``build/svu_lp_meco/results/final.def``) with that of svu_lp (``build/svu_lp/results/final.def``), and lists the spare cells and connections that the edit script reports (``build/svu_lp_meco/edit/edit.rpt``). Nets are matched by name and kind, regular or special. A net's wiring is the set of its wire segments, vias and patches, read from the NETS and SPECIALNETS sections. A segment is known by its layer, width or rule, style, mask and its two end points with their extensions, in either order, and a via by its name, point, mask and orientation. A via counts on its cut layer and on both metal layers of its enclosures, with its layers taken from the tech LEF and the DEF's VIAS section.

Spare instances used
--------------------

======================  =======================  ======  ======
Instance                Master                   X (um)  Y (um)
======================  =======================  ======  ======
``spare_g023_xnor2_0``  ``XNOR2x1_ASAP7_75t_L``  44.01   108.00
``spare_g023_xnor2_1``  ``XNOR2x1_ASAP7_75t_L``  44.87   107.73
``spare_g031_xnor2_1``  ``XNOR2x1_ASAP7_75t_L``  32.56   103.95
``spare_g031_xnor2_0``  ``XNOR2x1_ASAP7_75t_L``  31.27   104.22
``spare_g003_xnor2_0``  ``XNOR2x1_ASAP7_75t_L``  53.78   104.49
``spare_g023_xor2_0``   ``XOR2x1_ASAP7_75t_L``   45.52   107.73
``spare_g003_xnor2_1``  ``XNOR2x1_ASAP7_75t_L``  54.59   104.49
``spare_g002_xnor2_0``  ``XNOR2x1_ASAP7_75t_L``  53.84   90.99
``spare_g031_xor2_0``   ``XOR2x1_ASAP7_75t_L``   32.51   104.22
``spare_g003_xor2_0``   ``XOR2x1_ASAP7_75t_L``   55.24   104.49
``spare_g023_and4_0``   ``AND4x1_ASAP7_75t_L``   44.82   108.27
``spare_g003_and4_0``   ``AND4x1_ASAP7_75t_L``   54.05   105.03
``spare_g003_nor3_0``   ``NOR3x1_ASAP7_75t_L``   53.46   105.03
``spare_g031_inv_1``    ``INVx2_ASAP7_75t_L``    34.40   104.76
``spare_g031_inv_0``    ``INVx2_ASAP7_75t_L``    33.21   105.03
``spare_g023_inv_0``    ``INVx2_ASAP7_75t_L``    46.01   108.00
``spare_g023_inv_1``    ``INVx2_ASAP7_75t_L``    46.22   107.73
``spare_g003_inv_0``    ``INVx2_ASAP7_75t_L``    56.27   105.03
``spare_g003_inv_1``    ``INVx2_ASAP7_75t_L``    57.56   105.30
``spare_g029_inv_1``    ``INVx2_ASAP7_75t_L``    15.34   104.49
``spare_g029_inv_0``    ``INVx2_ASAP7_75t_L``    15.12   104.49
``spare_g002_inv_1``    ``INVx2_ASAP7_75t_L``    56.48   91.26
``spare_g002_and4_0``   ``AND4x1_ASAP7_75t_L``   54.59   91.53
``spare_g031_and4_0``   ``AND4x1_ASAP7_75t_L``   31.91   104.22
``spare_g003_and2_0``   ``AND2x2_ASAP7_75t_L``   54.32   104.76
``spare_g003_nand3_0``  ``NAND3x1_ASAP7_75t_L``  57.29   104.49
``spare_g008_and4_0``   ``AND4x1_ASAP7_75t_L``   72.09   104.76
``spare_g008_inv_0``    ``INVx2_ASAP7_75t_L``    74.95   105.30
``spare_g008_and2_0``   ``AND2x2_ASAP7_75t_L``   72.63   105.03
======================  =======================  ======  ======

New connections
---------------

======================  ===  =======================  =============================  ============
Instance                Pin  Master                   Net                            Previous net
======================  ===  =======================  =============================  ============
``spare_g023_xnor2_0``  A    ``XNOR2x1_ASAP7_75t_L``  ``_026725_``                   -
``spare_g023_xnor2_0``  B    ``XNOR2x1_ASAP7_75t_L``  ``_017784_``                   -
``spare_g023_xnor2_0``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_0``               -
``spare_g023_xnor2_1``  A    ``XNOR2x1_ASAP7_75t_L``  ``_026729_``                   -
``spare_g023_xnor2_1``  B    ``XNOR2x1_ASAP7_75t_L``  ``_017785_``                   -
``spare_g023_xnor2_1``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_1``               -
``spare_g031_xnor2_1``  A    ``XNOR2x1_ASAP7_75t_L``  ``_026721_``                   -
``spare_g031_xnor2_1``  B    ``XNOR2x1_ASAP7_75t_L``  ``_017786_``                   -
``spare_g031_xnor2_1``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_2``               -
``spare_g031_xnor2_0``  A    ``XNOR2x1_ASAP7_75t_L``  ``_026715_``                   -
``spare_g031_xnor2_0``  B    ``XNOR2x1_ASAP7_75t_L``  ``_017787_``                   -
``spare_g031_xnor2_0``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_3``               -
``spare_g003_xnor2_0``  A    ``XNOR2x1_ASAP7_75t_L``  ``_026695_``                   -
``spare_g003_xnor2_0``  B    ``XNOR2x1_ASAP7_75t_L``  ``_017788_``                   -
``spare_g003_xnor2_0``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_4``               -
``spare_g023_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_026699_``                   -
``spare_g023_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_011621_``                   -
``spare_g023_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_equal_5``               -
``spare_g003_xnor2_1``  A    ``XNOR2x1_ASAP7_75t_L``  ``_026691_``                   -
``spare_g003_xnor2_1``  B    ``XNOR2x1_ASAP7_75t_L``  ``_017789_``                   -
``spare_g003_xnor2_1``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_6``               -
``spare_g002_xnor2_0``  A    ``XNOR2x1_ASAP7_75t_L``  ``_026707_``                   -
``spare_g002_xnor2_0``  B    ``XNOR2x1_ASAP7_75t_L``  ``_017790_``                   -
``spare_g002_xnor2_0``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_7``               -
``spare_g031_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_026711_``                   -
``spare_g031_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_017791_``                   -
``spare_g031_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_differ_8``              -
``spare_g003_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_026703_``                   -
``spare_g003_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_017792_``                   -
``spare_g003_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_differ_9``              -
``spare_g023_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_equal_0``               -
``spare_g023_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_equal_1``               -
``spare_g023_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_equal_2``               -
``spare_g023_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_equal_3``               -
``spare_g023_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_equal_low``             -
``spare_g003_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_equal_4``               -
``spare_g003_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_equal_5``               -
``spare_g003_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_equal_6``               -
``spare_g003_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_equal_7``               -
``spare_g003_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_equal_high``            -
``spare_g003_nor3_0``   A    ``NOR3x1_ASAP7_75t_L``   ``meco_differ_8``              -
``spare_g003_nor3_0``   B    ``NOR3x1_ASAP7_75t_L``   ``meco_differ_9``              -
``spare_g003_nor3_0``   C    ``NOR3x1_ASAP7_75t_L``   ``_056048_``                   -
``spare_g003_nor3_0``   Y    ``NOR3x1_ASAP7_75t_L``   ``meco_equal_top``             -
``spare_g031_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_017784_``                   -
``spare_g031_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_0``           -
``spare_g031_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_017785_``                   -
``spare_g031_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_1``           -
``spare_g023_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_017786_``                   -
``spare_g023_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_2``           -
``spare_g023_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_017787_``                   -
``spare_g023_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_3``           -
``spare_g003_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_017788_``                   -
``spare_g003_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_4``           -
``spare_g003_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_017789_``                   -
``spare_g003_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_6``           -
``spare_g029_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_017790_``                   -
``spare_g029_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_7``           -
``spare_g029_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_017791_``                   -
``spare_g029_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_8``           -
``spare_g002_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_017792_``                   -
``spare_g002_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_9``           -
``spare_g002_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_0``           -
``spare_g002_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_1``           -
``spare_g002_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_2``           -
``spare_g002_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_3``           -
``spare_g002_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_low_zero_low``          -
``spare_g031_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_4``           -
``spare_g031_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``_011621_``                   -
``spare_g031_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_6``           -
``spare_g031_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_7``           -
``spare_g031_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_low_zero_high``         -
``spare_g003_and2_0``   A    ``AND2x2_ASAP7_75t_L``   ``meco_low_clear_8``           -
``spare_g003_and2_0``   B    ``AND2x2_ASAP7_75t_L``   ``meco_low_clear_9``           -
``spare_g003_and2_0``   Y    ``AND2x2_ASAP7_75t_L``   ``meco_low_zero_top``          -
``spare_g003_nand3_0``  A    ``NAND3x1_ASAP7_75t_L``  ``meco_low_zero_low``          -
``spare_g003_nand3_0``  B    ``NAND3x1_ASAP7_75t_L``  ``meco_low_zero_high``         -
``spare_g003_nand3_0``  C    ``NAND3x1_ASAP7_75t_L``  ``meco_low_zero_top``          -
``spare_g003_nand3_0``  Y    ``NAND3x1_ASAP7_75t_L``  ``meco_low_nonzero``           -
``spare_g008_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_equal_low``             -
``spare_g008_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_equal_high``            -
``spare_g008_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_equal_top``             -
``spare_g008_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_low_nonzero``           -
``spare_g008_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_fill_request_blocked``  -
``spare_g008_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``meco_fill_request_blocked``  -
``spare_g008_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_fill_request_allowed``  -
``spare_g008_and2_0``   A    ``AND2x2_ASAP7_75t_L``   ``_056065_``                   -
``spare_g008_and2_0``   B    ``AND2x2_ASAP7_75t_L``   ``meco_fill_request_allowed``  -
``spare_g008_and2_0``   Y    ``AND2x2_ASAP7_75t_L``   ``meco_fill_request_term``     -
``_103991_``            A    ``AND4x1_ASAP7_75t_L``   ``meco_fill_request_term``     ``_056065_``
======================  ===  =======================  =============================  ============

Notes of the edit
-----------------

The edit script's notes on polarity and taps, as it wrote them::

    polarity: u_ctrl.u_spill.fill_page_request$_SDFF_PP0_ D carries the request
    polarity: u_ctrl.u_spill.fill_page_first$_SDFF_PP0_ D carries the waiting fill
    tap: 21 of the 363 nets behind the count_ahead flops follow a bit of the free count in all 28 cases
    tap: u_ctrl.u_allocator.free_count[0] from net _026725_ (true)
    tap: u_regs.cfg_spill_low\[0\]$_SDFFE_PP0P_ from net _017784_ (true)
    tap: u_ctrl.u_allocator.free_count[1] from net _026729_ (true)
    tap: u_regs.cfg_spill_low\[1\]$_SDFFE_PP0P_ from net _017785_ (true)
    tap: u_ctrl.u_allocator.free_count[2] from net _026721_ (true)
    tap: u_regs.cfg_spill_low\[2\]$_SDFFE_PP0P_ from net _017786_ (true)
    tap: u_ctrl.u_allocator.free_count[3] from net _026715_ (true)
    tap: u_regs.cfg_spill_low\[3\]$_SDFFE_PP0P_ from net _017787_ (true)
    tap: u_ctrl.u_allocator.free_count[4] from net _026695_ (true)
    tap: u_regs.cfg_spill_low\[4\]$_SDFFE_PP0P_ from net _017788_ (true)
    tap: u_ctrl.u_allocator.free_count[5] from net _026699_ (true)
    tap: u_regs.cfg_spill_low\[5\]$_SDFFE_PP1P_ is taken from a net with a scan input or a hold buffer
    tap: u_regs.cfg_spill_low\[5\]$_SDFFE_PP1P_ from net _011621_ (complement)
    tap: u_ctrl.u_allocator.free_count[6] from net _026691_ (true)
    tap: u_regs.cfg_spill_low\[6\]$_SDFFE_PP0P_ from net _017789_ (true)
    tap: u_ctrl.u_allocator.free_count[7] from net _026707_ (true)
    tap: u_regs.cfg_spill_low\[7\]$_SDFFE_PP0P_ from net _017790_ (true)
    tap: u_ctrl.u_allocator.free_count[8] from net _026711_ (true)
    tap: u_regs.cfg_spill_low\[8\]$_SDFFE_PP0P_ from net _017791_ (true)
    tap: u_ctrl.u_allocator.free_count[9] from net _026703_ (true)
    tap: u_regs.cfg_spill_low\[9\]$_SDFFE_PP0P_ from net _017792_ (true)
    tap: the waiting fill from net _056048_

Nets whose wiring changed
-------------------------

The wiring of 62 nets differs between the two DEFs. Of these, 33 are in both DEFs, 29 are in the ECO only and 0 in the base only. The edit script names 62 changed nets. Lengths are the sums of the segments' centre lines, without extensions.

=============================  =======  ========  ====================  ====================  ==================  =================  =======  =====
Net                            Kind     Change    Layers before         Layers after          Length before (um)  Length after (um)  Removed  Added
=============================  =======  ========  ====================  ====================  ==================  =================  =======  =====
``_011621_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  14.463              28.797             0        28
``_017784_``                   regular  changed   M1 V1 M2              M1 V1 M2 V2 M3 V3 M4  0.324               15.267             1        21
``_017785_``                   regular  changed   M1 V1 M2              M1 V1 M2 V2 M3 V3 M4  0.540               18.810             1        31
``_017786_``                   regular  changed   M1 V1 M2              M1 V1 M2 V2 M3 V3 M4  0.162               20.148             1        30
``_017787_``                   regular  changed   M1 V1 M2              M1 V1 M2 V2 M3 V3 M4  0.162               19.467             0        29
``_017788_``                   regular  changed   M1 V1 M2              M1 V1 M2 V2 M3 V3 M4  0.216               22.395             0        36
``_017789_``                   regular  changed   M1 V1 M2              M1 V1 M2 V2 M3 V3 M4  0.216               26.088             1        46
``_017790_``                   regular  changed   M1 V1 M2              M1 V1 M2 V2 M3 V3 M4  0.270               52.632             1        37
``_017791_``                   regular  changed   M1 V1 M2              M1 V1 M2 V2 M3 V3 M4  0.216               25.023             0        34
``_017792_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  0.270               38.775             0        51
``_026691_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  0.612               13.680             0        15
``_026695_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  1.458               12.438             0        10
``_026699_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  1.089               7.371              2        9
``_026703_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  1.890               15.690             1        16
``_026707_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  2.034               20.160             0        18
``_026711_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  1.908               17.118             1        19
``_026715_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  1.152               16.260             1        21
``_026721_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  1.539               14.049             1        15
``_026725_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  1.728               6.444              0        12
``_026729_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3        0.756               4.662              0        6
``_056048_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  9.864               34.896             0        40
``_056065_``                   regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  2.509               18.265             8        40
``meco_differ_8``              regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   22.434             0        36
``meco_differ_9``              regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   2.376              0        11
``meco_equal_0``               regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   0.828              0        12
``meco_equal_1``               regular  ECO only  -                     M1 V1 M2 V2 M3        -                   0.612              0        7
``meco_equal_2``               regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   16.518             0        21
``meco_equal_3``               regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   17.730             0        11
``meco_equal_4``               regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   0.882              0        11
``meco_equal_5``               regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   11.196             0        19
``meco_equal_6``               regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   1.278              0        11
``meco_equal_7``               regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   15.084             0        31
``meco_equal_high``            regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   19.800             0        49
``meco_equal_low``             regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   34.314             0        76
``meco_equal_top``             regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   22.884             0        46
``meco_fill_request_allowed``  regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   2.700              0        11
``meco_fill_request_blocked``  regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   3.042              0        11
``meco_fill_request_term``     regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   15.762             0        32
``meco_low_clear_0``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   33.786             0        28
``meco_low_clear_1``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   35.136             0        37
``meco_low_clear_2``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   25.986             0        27
``meco_low_clear_3``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   24.552             0        24
``meco_low_clear_4``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   27.492             0        61
``meco_low_clear_6``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   29.520             0        65
``meco_low_clear_7``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   17.346             0        28
``meco_low_clear_8``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   41.220             0        51
``meco_low_clear_9``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   15.714             0        36
``meco_low_nonzero``           regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   16.134             0        43
``meco_low_zero_high``         regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   27.714             0        48
``meco_low_zero_low``          regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   16.236             0        40
``meco_low_zero_top``          regular  ECO only  -                     M1 V1 M2 V2 M3 V3 M4  -                   2.947              0        12
``spare_g002_hi``              regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  5.173               4.885              42       51
``spare_g002_lo``              regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  7.443               6.885              56       76
``spare_g003_hi``              regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  5.127               3.150              54       32
``spare_g003_lo``              regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  8.271               5.805              73       47
``spare_g008_hi``              regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  4.381               4.909              33       23
``spare_g008_lo``              regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  9.594               9.999              53       89
``spare_g023_hi``              regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  3.870               3.816              43       51
``spare_g023_lo``              regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  7.002               6.384              72       61
``spare_g029_lo``              regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  6.633               6.735              62       74
``spare_g031_hi``              regular  changed   M1 V1 M2 V2 M3        M1 V1 M2 V2 M3 V3 M4  3.949               3.412              30       29
``spare_g031_lo``              regular  changed   M1 V1 M2 V2 M3 V3 M4  M1 V1 M2 V2 M3 V3 M4  8.100               6.639              80       58
=============================  =======  ========  ====================  ====================  ==================  =================  =======  =====

Layers changed
--------------

Removed and added count the routing elements with a shape on the layer, and nets counts the nets with such an element.

=====  =====  =======  =====  ====
Layer  Type   Removed  Added  Nets
=====  =====  =======  =====  ====
M1     metal  131      160    58
V1     via    131      160    58
M2     metal  486      724    62
V2     via    136      274    62
M3     metal  262      1295   62
V3     via    9        553    60
M4     metal  14       858    60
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

    change list: 29 spare cells, 62 nets rewired, layers changed: M1 V1 M2 V2 M3 V3 M4; unchanged: V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
