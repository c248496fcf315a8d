Change list of svu_lp_meco
==========================

Written by ``make meco-change-list`` (``eco/change_list.py``); do not edit.

This list compares the routing of svu_lp_meco's final DEF (``build/svu_lp_meco/results/final.def``) with that of svu_lp (``build/svu_lp/results/final.def``), and lists the spare cells and connections that the edit script reports (``build/svu_lp_meco/edit/edit.rpt``). Nets are matched by name and kind, regular or special. A net's wiring is the set of its wire segments, vias and patches, read from the NETS and SPECIALNETS sections. A segment is known by its layer, width or rule, style, mask and its two end points with their extensions, in either order, and a via by its name, point, mask and orientation. A via counts on its cut layer and on both metal layers of its enclosures, with its layers taken from the tech LEF and the DEF's VIAS section.

Spare instances used
--------------------

======================  =======================  ======  ======
Instance                Master                   X (um)  Y (um)
======================  =======================  ======  ======
``spare_g032_xnor2_0``  ``XNOR2x1_ASAP7_75t_L``  43.63   104.22
``spare_g032_xnor2_1``  ``XNOR2x1_ASAP7_75t_L``  44.55   103.95
``spare_g059_xnor2_1``  ``XNOR2x1_ASAP7_75t_L``  30.29   105.84
``spare_g059_xnor2_0``  ``XNOR2x1_ASAP7_75t_L``  28.73   105.84
``spare_g003_xnor2_0``  ``XNOR2x1_ASAP7_75t_L``  51.46   94.23
``spare_g032_xor2_0``   ``XOR2x1_ASAP7_75t_L``   46.17   103.68
``spare_g004_xnor2_0``  ``XNOR2x1_ASAP7_75t_L``  52.27   109.35
``spare_g004_xnor2_1``  ``XNOR2x1_ASAP7_75t_L``  52.92   108.81
``spare_g059_xor2_0``   ``XOR2x1_ASAP7_75t_L``   30.67   106.11
``spare_g003_xor2_0``   ``XOR2x1_ASAP7_75t_L``   53.35   94.23
``spare_g032_and4_0``   ``AND4x1_ASAP7_75t_L``   44.28   104.22
``spare_g036_and4_0``   ``AND4x1_ASAP7_75t_L``   59.35   104.22
``spare_g036_nor3_0``   ``NOR3x1_ASAP7_75t_L``   58.75   104.22
``spare_g059_inv_1``    ``INVx2_ASAP7_75t_L``    32.72   106.38
``spare_g059_inv_0``    ``INVx2_ASAP7_75t_L``    31.91   106.38
``spare_g032_inv_0``    ``INVx2_ASAP7_75t_L``    45.79   104.49
``spare_g032_inv_1``    ``INVx2_ASAP7_75t_L``    46.44   104.49
``spare_g003_inv_0``    ``INVx2_ASAP7_75t_L``    54.97   94.50
``spare_g057_inv_1``    ``INVx2_ASAP7_75t_L``    17.12   105.84
``spare_g057_inv_0``    ``INVx2_ASAP7_75t_L``    16.79   106.38
``spare_g003_inv_1``    ``INVx2_ASAP7_75t_L``    55.30   94.50
``spare_g004_inv_1``    ``INVx2_ASAP7_75t_L``    55.08   109.89
``spare_g004_and4_0``   ``AND4x1_ASAP7_75t_L``   52.65   109.08
``spare_g059_and4_0``   ``AND4x1_ASAP7_75t_L``   30.29   106.11
``spare_g036_and2_0``   ``AND2x2_ASAP7_75t_L``   59.72   104.22
``spare_g004_nand3_0``  ``NAND3x1_ASAP7_75t_L``  55.08   108.81
``spare_g010_and4_0``   ``AND4x1_ASAP7_75t_L``   68.20   109.62
``spare_g040_inv_0``    ``INVx2_ASAP7_75t_L``    76.63   104.49
``spare_g016_and2_0``   ``AND2x2_ASAP7_75t_L``   83.43   109.35
======================  =======================  ======  ======

New connections
---------------

======================  ===  =======================  =============================  ============
Instance                Pin  Master                   Net                            Previous net
======================  ===  =======================  =============================  ============
``spare_g032_xnor2_0``  A    ``XNOR2x1_ASAP7_75t_L``  ``_026725_``                   -
``spare_g032_xnor2_0``  B    ``XNOR2x1_ASAP7_75t_L``  ``_017784_``                   -
``spare_g032_xnor2_0``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_0``               -
``spare_g032_xnor2_1``  A    ``XNOR2x1_ASAP7_75t_L``  ``_026729_``                   -
``spare_g032_xnor2_1``  B    ``XNOR2x1_ASAP7_75t_L``  ``_017785_``                   -
``spare_g032_xnor2_1``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_1``               -
``spare_g059_xnor2_1``  A    ``XNOR2x1_ASAP7_75t_L``  ``_026721_``                   -
``spare_g059_xnor2_1``  B    ``XNOR2x1_ASAP7_75t_L``  ``_017786_``                   -
``spare_g059_xnor2_1``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_2``               -
``spare_g059_xnor2_0``  A    ``XNOR2x1_ASAP7_75t_L``  ``_026715_``                   -
``spare_g059_xnor2_0``  B    ``XNOR2x1_ASAP7_75t_L``  ``_017787_``                   -
``spare_g059_xnor2_0``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_3``               -
``spare_g003_xnor2_0``  A    ``XNOR2x1_ASAP7_75t_L``  ``_026695_``                   -
``spare_g003_xnor2_0``  B    ``XNOR2x1_ASAP7_75t_L``  ``_017788_``                   -
``spare_g003_xnor2_0``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_4``               -
``spare_g032_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_026699_``                   -
``spare_g032_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_011621_``                   -
``spare_g032_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_equal_5``               -
``spare_g004_xnor2_0``  A    ``XNOR2x1_ASAP7_75t_L``  ``_026691_``                   -
``spare_g004_xnor2_0``  B    ``XNOR2x1_ASAP7_75t_L``  ``_017789_``                   -
``spare_g004_xnor2_0``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_6``               -
``spare_g004_xnor2_1``  A    ``XNOR2x1_ASAP7_75t_L``  ``_026707_``                   -
``spare_g004_xnor2_1``  B    ``XNOR2x1_ASAP7_75t_L``  ``_017790_``                   -
``spare_g004_xnor2_1``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_7``               -
``spare_g059_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_026711_``                   -
``spare_g059_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_017791_``                   -
``spare_g059_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_differ_8``              -
``spare_g003_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_026703_``                   -
``spare_g003_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_017792_``                   -
``spare_g003_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_differ_9``              -
``spare_g032_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_equal_0``               -
``spare_g032_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_equal_1``               -
``spare_g032_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_equal_2``               -
``spare_g032_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_equal_3``               -
``spare_g032_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_equal_low``             -
``spare_g036_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_equal_4``               -
``spare_g036_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_equal_5``               -
``spare_g036_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_equal_6``               -
``spare_g036_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_equal_7``               -
``spare_g036_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_equal_high``            -
``spare_g036_nor3_0``   A    ``NOR3x1_ASAP7_75t_L``   ``meco_differ_8``              -
``spare_g036_nor3_0``   B    ``NOR3x1_ASAP7_75t_L``   ``meco_differ_9``              -
``spare_g036_nor3_0``   C    ``NOR3x1_ASAP7_75t_L``   ``_056048_``                   -
``spare_g036_nor3_0``   Y    ``NOR3x1_ASAP7_75t_L``   ``meco_equal_top``             -
``spare_g059_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_017784_``                   -
``spare_g059_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_0``           -
``spare_g059_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_017785_``                   -
``spare_g059_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_1``           -
``spare_g032_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_017786_``                   -
``spare_g032_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_2``           -
``spare_g032_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_017787_``                   -
``spare_g032_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_3``           -
``spare_g003_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_017788_``                   -
``spare_g003_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_4``           -
``spare_g057_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_017789_``                   -
``spare_g057_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_6``           -
``spare_g057_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_017790_``                   -
``spare_g057_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_7``           -
``spare_g003_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_017791_``                   -
``spare_g003_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_8``           -
``spare_g004_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_017792_``                   -
``spare_g004_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_9``           -
``spare_g004_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_0``           -
``spare_g004_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_1``           -
``spare_g004_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_2``           -
``spare_g004_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_3``           -
``spare_g004_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_low_zero_low``          -
``spare_g059_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_4``           -
``spare_g059_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``_011621_``                   -
``spare_g059_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_6``           -
``spare_g059_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_7``           -
``spare_g059_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_low_zero_high``         -
``spare_g036_and2_0``   A    ``AND2x2_ASAP7_75t_L``   ``meco_low_clear_8``           -
``spare_g036_and2_0``   B    ``AND2x2_ASAP7_75t_L``   ``meco_low_clear_9``           -
``spare_g036_and2_0``   Y    ``AND2x2_ASAP7_75t_L``   ``meco_low_zero_top``          -
``spare_g004_nand3_0``  A    ``NAND3x1_ASAP7_75t_L``  ``meco_low_zero_low``          -
``spare_g004_nand3_0``  B    ``NAND3x1_ASAP7_75t_L``  ``meco_low_zero_high``         -
``spare_g004_nand3_0``  C    ``NAND3x1_ASAP7_75t_L``  ``meco_low_zero_top``          -
``spare_g004_nand3_0``  Y    ``NAND3x1_ASAP7_75t_L``  ``meco_low_nonzero``           -
``spare_g010_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_equal_low``             -
``spare_g010_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_equal_high``            -
``spare_g010_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_equal_top``             -
``spare_g010_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_low_nonzero``           -
``spare_g010_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_fill_request_blocked``  -
``spare_g040_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``meco_fill_request_blocked``  -
``spare_g040_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_fill_request_allowed``  -
``spare_g016_and2_0``   A    ``AND2x2_ASAP7_75t_L``   ``_056065_``                   -
``spare_g016_and2_0``   B    ``AND2x2_ASAP7_75t_L``   ``meco_fill_request_allowed``  -
``spare_g016_and2_0``   Y    ``AND2x2_ASAP7_75t_L``   ``meco_fill_request_term``     -
``_103991_``            A    ``AND4x1_ASAP7_75t_L``   ``meco_fill_request_term``     ``_056065_``
======================  ===  =======================  =============================  ============

Notes of the edit
-----------------

The edit script's notes on polarity and taps, as it wrote them::

    polarity: u_ctrl.u_spill.fill_page_request$_SDFF_PP0_ D carries the request
    polarity: u_ctrl.u_spill.fill_page_first$_SDFF_PP0_ D carries the waiting fill
    tap: 20 of the 375 nets behind the count_ahead flops follow a bit of the free count in all 28 cases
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
    tap: u_regs.cfg_spill_low\[5\]$_SDFFE_PP1P_ is taken from a net with wires above M4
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

The wiring of 64 nets differs between the two DEFs. Of these, 35 are in both DEFs, 29 are in the ECO only and 0 in the base only. The edit script names 64 changed nets. Lengths are the sums of the segments' centre lines, without extensions.

=============================  =======  ========  ==========================  ==========================  ==================  =================  =======  =====
Net                            Kind     Change    Layers before               Layers after                Length before (um)  Length after (um)  Removed  Added
=============================  =======  ========  ==========================  ==========================  ==================  =================  =======  =====
``_011621_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4 V4 M5  M1 V1 M2 V2 M3 V3 M4 V4 M5  15.240              28.146             0        25
``_017784_``                   regular  changed   M1 V1 M2                    M1 V1 M2 V2 M3 V3 M4        0.324               16.406             0        15
``_017785_``                   regular  changed   M1 V1 M2                    M1 V1 M2 V2 M3 V3 M4        0.324               16.599             1        27
``_017786_``                   regular  changed   M1 V1 M2                    M1 V1 M2 V2 M3 V3 M4        0.162               20.283             1        39
``_017787_``                   regular  changed   M1 V1 M2                    M1 V1 M2 V2 M3 V3 M4        0.162               20.187             0        37
``_017788_``                   regular  changed   M1 V1 M2                    M1 V1 M2 V2 M3 V3 M4        0.216               27.090             0        34
``_017789_``                   regular  changed   M1 V1 M2                    M1 V1 M2 V2 M3 V3 M4        0.216               46.953             1        40
``_017790_``                   regular  changed   M1 V1 M2                    M1 V1 M2 V2 M3 V3 M4        0.216               47.955             1        53
``_017791_``                   regular  changed   M1 V1 M2                    M1 V1 M2 V2 M3 V3 M4        0.216               42.336             1        49
``_017792_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        0.270               49.689             0        60
``_026691_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        0.612               16.359             1        24
``_026695_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        0.954               15.048             0        18
``_026699_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        0.972               3.942              1        6
``_026703_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4        M1 V1 M2 V2 M3 V3 M4        2.097               16.649             0        14
``_026707_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        1.422               16.596             0        19
``_026711_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        0.666               21.060             0        20
``_026715_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        0.954               21.168             0        24
``_026721_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        1.782               19.914             1        22
``_026725_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        2.232               3.762              0        8
``_026729_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        0.918               1.689              1        7
``_056048_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4        M1 V1 M2 V2 M3 V3 M4        9.882               28.878             0        26
``_056065_``                   regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        2.556               12.508             10       32
``meco_differ_8``              regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   31.362             0        33
``meco_differ_9``              regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   16.002             0        27
``meco_equal_0``               regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   0.774              0        11
``meco_equal_1``               regular  ECO only  -                           M1 V1 M2 V2 M3              -                   0.450              0        7
``meco_equal_2``               regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   16.404             0        27
``meco_equal_3``               regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   17.736             0        20
``meco_equal_4``               regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   18.420             0        25
``meco_equal_5``               regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   13.734             0        17
``meco_equal_6``               regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   12.384             0        19
``meco_equal_7``               regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   11.454             0        19
``meco_equal_high``            regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   15.072             0        23
``meco_equal_low``             regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   30.306             0        35
``meco_equal_top``             regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   16.134             0        32
``meco_fill_request_allowed``  regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   11.862             0        33
``meco_fill_request_blocked``  regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   13.284             0        27
``meco_fill_request_term``     regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   8.010              0        15
``meco_low_clear_0``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   23.064             0        23
``meco_low_clear_1``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   23.754             0        31
``meco_low_clear_2``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   11.994             0        19
``meco_low_clear_3``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   10.818             0        19
``meco_low_clear_4``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   36.462             0        39
``meco_low_clear_6``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   13.920             0        19
``meco_low_clear_7``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   14.682             0        23
``meco_low_clear_8``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   14.634             0        19
``meco_low_clear_9``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   10.512             0        23
``meco_low_nonzero``           regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   14.856             0        27
``meco_low_zero_high``         regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   27.612             0        20
``meco_low_zero_low``          regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   3.066              0        12
``meco_low_zero_top``          regular  ECO only  -                           M1 V1 M2 V2 M3 V3 M4        -                   9.254              0        19
``spare_g003_lo``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        7.218               6.930              56       48
``spare_g004_hi``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        4.248               3.042              37       27
``spare_g004_lo``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        7.242               5.898              71       73
``spare_g010_hi``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        4.921               4.608              36       40
``spare_g016_hi``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        4.813               4.612              31       34
``spare_g032_hi``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        3.438               3.546              39       38
``spare_g032_lo``              regular  changed   M1 V1 M2 V2 M3 V3 M4        M1 V1 M2 V2 M3 V3 M4        7.749               5.328              65       51
``spare_g036_hi``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        4.039               3.711              42       34
``spare_g036_lo``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        8.379               6.795              72       85
``spare_g040_lo``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        8.640               8.391              47       50
``spare_g057_lo``              regular  changed   M1 V1 M2 V2 M3 V3 M4        M1 V1 M2 V2 M3 V3 M4        5.562               6.296              55       75
``spare_g059_hi``              regular  changed   M1 V1 M2 V2 M3              M1 V1 M2 V2 M3 V3 M4        3.834               4.282              22       27
``spare_g059_lo``              regular  changed   M1 V1 M2 V2 M3 V3 M4        M1 V1 M2 V2 M3 V3 M4        6.255               5.217              69       54
=============================  =======  ========  ==========================  ==========================  ==================  =================  =======  =====

Layers changed
--------------

Removed and added count the routing elements with a shape on the layer, and nets counts the nets with such an element.

=====  =====  =======  =====  ====
Layer  Type   Removed  Added  Nets
=====  =====  =======  =====  ====
M1     metal  130      156    58
V1     via    130      156    58
M2     metal  525      658    64
V2     via    153      247    64
M3     metal  284      1204   64
V3     via    7        515    63
M4     metal  12       798    63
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

    change list: 29 spare cells, 64 nets rewired, layers changed: M1 V1 M2 V2 M3 V3 M4; unchanged: V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
