Change list of svu_lp_meco
==========================

Written by ``make meco-change-list`` (``eco/change_list.py``); do not edit.

This list compares the routing of svu_lp_meco's final DEF (``build/svu_lp_meco/results/final.def``) with that of svu_lp (``build/svu_lp/results/final.def``), and lists the spare cells and connections that the edit script reports (``build/svu_lp_meco/edit/edit.rpt``). Nets are matched by name and kind, regular or special. A net's wiring is the set of its wire segments, vias and patches, read from the NETS and SPECIALNETS sections. A segment is known by its layer, width or rule, style, mask and its two end points with their extensions, in either order, and a via by its name, point, mask and orientation. A via counts on its cut layer and on both metal layers of its enclosures, with its layers taken from the tech LEF and the DEF's VIAS section.

Spare instances used
--------------------

======================  =======================  ======  ======
Instance                Master                   X (um)  Y (um)
======================  =======================  ======  ======
``spare_g002_xnor2_1``  ``XNOR2x1_ASAP7_75t_L``  48.22   103.14
``spare_g002_xnor2_0``  ``XNOR2x1_ASAP7_75t_L``  48.11   102.87
``spare_g002_xor2_0``   ``XOR2x1_ASAP7_75t_L``   48.11   102.60
``spare_g040_xor2_0``   ``XOR2x1_ASAP7_75t_L``   38.50   103.68
``spare_g003_xor2_0``   ``XOR2x1_ASAP7_75t_L``   49.63   121.23
``spare_g040_xnor2_1``  ``XNOR2x1_ASAP7_75t_L``  37.42   103.68
``spare_g040_xnor2_0``  ``XNOR2x1_ASAP7_75t_L``  37.26   103.95
``spare_g003_xnor2_0``  ``XNOR2x1_ASAP7_75t_L``  48.17   121.23
``spare_g001_xor2_0``   ``XOR2x1_ASAP7_75t_L``   46.39   84.78
``spare_g006_xor2_0``   ``XOR2x1_ASAP7_75t_L``   67.72   102.60
``spare_g002_and4_0``   ``AND4x1_ASAP7_75t_L``   47.74   102.87
``spare_g003_and4_0``   ``AND4x1_ASAP7_75t_L``   48.44   120.96
``spare_g010_nor3_0``   ``NOR3x1_ASAP7_75t_L``   83.43   103.41
``spare_g040_inv_1``    ``INVx2_ASAP7_75t_L``    39.74   104.49
``spare_g040_inv_0``    ``INVx2_ASAP7_75t_L``    39.53   104.49
``spare_g002_inv_0``    ``INVx2_ASAP7_75t_L``    49.41   103.41
``spare_g002_inv_1``    ``INVx2_ASAP7_75t_L``    50.76   103.41
``spare_g003_inv_1``    ``INVx2_ASAP7_75t_L``    50.87   120.96
``spare_g003_inv_0``    ``INVx2_ASAP7_75t_L``    51.08   120.96
``spare_g006_and4_0``   ``AND4x1_ASAP7_75t_L``   66.37   103.14
``spare_g007_and4_0``   ``AND4x1_ASAP7_75t_L``   67.39   121.23
``spare_g006_and2_0``   ``AND2x2_ASAP7_75t_L``   66.58   103.41
``spare_g006_nand3_0``  ``NAND3x1_ASAP7_75t_L``  68.96   102.87
``spare_g010_and4_0``   ``AND4x1_ASAP7_75t_L``   84.24   103.14
``spare_g010_inv_1``    ``INVx2_ASAP7_75t_L``    86.78   103.68
``spare_g014_and2_0``   ``AND2x2_ASAP7_75t_L``   102.49  103.14
======================  =======================  ======  ======

New connections
---------------

======================  ===  =======================  =============================  ============
Instance                Pin  Master                   Net                            Previous net
======================  ===  =======================  =============================  ============
``spare_g002_xnor2_1``  A    ``XNOR2x1_ASAP7_75t_L``  ``_019258_``                   -
``spare_g002_xnor2_1``  B    ``XNOR2x1_ASAP7_75t_L``  ``_011616_``                   -
``spare_g002_xnor2_1``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_0``               -
``spare_g002_xnor2_0``  A    ``XNOR2x1_ASAP7_75t_L``  ``_019243_``                   -
``spare_g002_xnor2_0``  B    ``XNOR2x1_ASAP7_75t_L``  ``_017465_``                   -
``spare_g002_xnor2_0``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_1``               -
``spare_g002_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_019256_``                   -
``spare_g002_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_017466_``                   -
``spare_g002_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_equal_2``               -
``spare_g040_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_019254_``                   -
``spare_g040_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_017467_``                   -
``spare_g040_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_equal_3``               -
``spare_g003_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_019246_``                   -
``spare_g003_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_017468_``                   -
``spare_g003_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_equal_4``               -
``spare_g040_xnor2_1``  A    ``XNOR2x1_ASAP7_75t_L``  ``_019248_``                   -
``spare_g040_xnor2_1``  B    ``XNOR2x1_ASAP7_75t_L``  ``_011621_``                   -
``spare_g040_xnor2_1``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_5``               -
``spare_g040_xnor2_0``  A    ``XNOR2x1_ASAP7_75t_L``  ``_019244_``                   -
``spare_g040_xnor2_0``  B    ``XNOR2x1_ASAP7_75t_L``  ``_011622_``                   -
``spare_g040_xnor2_0``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_6``               -
``spare_g003_xnor2_0``  A    ``XNOR2x1_ASAP7_75t_L``  ``_019230_``                   -
``spare_g003_xnor2_0``  B    ``XNOR2x1_ASAP7_75t_L``  ``_017469_``                   -
``spare_g003_xnor2_0``  Y    ``XNOR2x1_ASAP7_75t_L``  ``meco_equal_7``               -
``spare_g001_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_019253_``                   -
``spare_g001_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_017470_``                   -
``spare_g001_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_differ_8``              -
``spare_g006_xor2_0``   A    ``XOR2x1_ASAP7_75t_L``   ``_019250_``                   -
``spare_g006_xor2_0``   B    ``XOR2x1_ASAP7_75t_L``   ``_011625_``                   -
``spare_g006_xor2_0``   Y    ``XOR2x1_ASAP7_75t_L``   ``meco_differ_9``              -
``spare_g002_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_equal_0``               -
``spare_g002_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_equal_1``               -
``spare_g002_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_equal_2``               -
``spare_g002_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_equal_3``               -
``spare_g002_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_equal_low``             -
``spare_g003_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_equal_4``               -
``spare_g003_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_equal_5``               -
``spare_g003_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_equal_6``               -
``spare_g003_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_equal_7``               -
``spare_g003_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_equal_high``            -
``spare_g010_nor3_0``   A    ``NOR3x1_ASAP7_75t_L``   ``meco_differ_8``              -
``spare_g010_nor3_0``   B    ``NOR3x1_ASAP7_75t_L``   ``meco_differ_9``              -
``spare_g010_nor3_0``   C    ``NOR3x1_ASAP7_75t_L``   ``_056563_``                   -
``spare_g010_nor3_0``   Y    ``NOR3x1_ASAP7_75t_L``   ``meco_equal_top``             -
``spare_g040_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_017465_``                   -
``spare_g040_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_1``           -
``spare_g040_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_017466_``                   -
``spare_g040_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_2``           -
``spare_g002_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_017467_``                   -
``spare_g002_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_3``           -
``spare_g002_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_017468_``                   -
``spare_g002_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_4``           -
``spare_g003_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``_017469_``                   -
``spare_g003_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_7``           -
``spare_g003_inv_0``    A    ``INVx2_ASAP7_75t_L``    ``_017470_``                   -
``spare_g003_inv_0``    Y    ``INVx2_ASAP7_75t_L``    ``meco_low_clear_8``           -
``spare_g006_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``_011616_``                   -
``spare_g006_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_1``           -
``spare_g006_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_2``           -
``spare_g006_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_3``           -
``spare_g006_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_low_zero_low``          -
``spare_g007_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_4``           -
``spare_g007_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``_011621_``                   -
``spare_g007_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``_011622_``                   -
``spare_g007_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_low_clear_7``           -
``spare_g007_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_low_zero_high``         -
``spare_g006_and2_0``   A    ``AND2x2_ASAP7_75t_L``   ``meco_low_clear_8``           -
``spare_g006_and2_0``   B    ``AND2x2_ASAP7_75t_L``   ``_011625_``                   -
``spare_g006_and2_0``   Y    ``AND2x2_ASAP7_75t_L``   ``meco_low_zero_top``          -
``spare_g006_nand3_0``  A    ``NAND3x1_ASAP7_75t_L``  ``meco_low_zero_low``          -
``spare_g006_nand3_0``  B    ``NAND3x1_ASAP7_75t_L``  ``meco_low_zero_high``         -
``spare_g006_nand3_0``  C    ``NAND3x1_ASAP7_75t_L``  ``meco_low_zero_top``          -
``spare_g006_nand3_0``  Y    ``NAND3x1_ASAP7_75t_L``  ``meco_low_nonzero``           -
``spare_g010_and4_0``   A    ``AND4x1_ASAP7_75t_L``   ``meco_equal_low``             -
``spare_g010_and4_0``   B    ``AND4x1_ASAP7_75t_L``   ``meco_equal_high``            -
``spare_g010_and4_0``   C    ``AND4x1_ASAP7_75t_L``   ``meco_equal_top``             -
``spare_g010_and4_0``   D    ``AND4x1_ASAP7_75t_L``   ``meco_low_nonzero``           -
``spare_g010_and4_0``   Y    ``AND4x1_ASAP7_75t_L``   ``meco_fill_request_blocked``  -
``spare_g010_inv_1``    A    ``INVx2_ASAP7_75t_L``    ``meco_fill_request_blocked``  -
``spare_g010_inv_1``    Y    ``INVx2_ASAP7_75t_L``    ``meco_fill_request_allowed``  -
``spare_g014_and2_0``   A    ``AND2x2_ASAP7_75t_L``   ``_056577_``                   -
``spare_g014_and2_0``   B    ``AND2x2_ASAP7_75t_L``   ``meco_fill_request_allowed``  -
``spare_g014_and2_0``   Y    ``AND2x2_ASAP7_75t_L``   ``meco_fill_request_term``     -
``_107657_``            A    ``AND4x1_ASAP7_75t_L``   ``meco_fill_request_term``     ``_056577_``
======================  ===  =======================  =============================  ============

Notes of the edit
-----------------

The edit script's notes on polarity and taps, as it wrote them::

    polarity: u_ctrl.u_spill.fill_page_request$_SDFF_PP0_ D carries the request
    polarity: u_ctrl.u_spill.fill_page_first$_SDFF_PP0_ D carries the waiting fill
    tap: 20 of the 354 nets behind the count_ahead flops follow a bit of the free count in all 28 cases
    tap: u_ctrl.u_allocator.free_count[0] from net _019258_ (complement)
    tap: u_regs.cfg_spill_low\[0\]$_SDFFE_PP0P_ is taken from a net with a scan input or a hold buffer
    tap: u_regs.cfg_spill_low\[0\]$_SDFFE_PP0P_ from net _011616_ (complement)
    tap: u_ctrl.u_allocator.free_count[1] from net _019243_ (true)
    tap: u_regs.cfg_spill_low\[1\]$_SDFFE_PP0P_ from net _017465_ (true)
    tap: u_ctrl.u_allocator.free_count[2] from net _019256_ (complement)
    tap: u_regs.cfg_spill_low\[2\]$_SDFFE_PP0P_ from net _017466_ (true)
    tap: u_ctrl.u_allocator.free_count[3] from net _019254_ (complement)
    tap: u_regs.cfg_spill_low\[3\]$_SDFFE_PP0P_ from net _017467_ (true)
    tap: u_ctrl.u_allocator.free_count[4] from net _019246_ (complement)
    tap: u_regs.cfg_spill_low\[4\]$_SDFFE_PP0P_ from net _017468_ (true)
    tap: u_ctrl.u_allocator.free_count[5] from net _019248_ (complement)
    tap: u_regs.cfg_spill_low\[5\]$_SDFFE_PP1P_ is taken from a net with a scan input or a hold buffer
    tap: u_regs.cfg_spill_low\[5\]$_SDFFE_PP1P_ from net _011621_ (complement)
    tap: u_ctrl.u_allocator.free_count[6] from net _019244_ (complement)
    tap: u_regs.cfg_spill_low\[6\]$_SDFFE_PP0P_ is taken from a net with a scan input or a hold buffer
    tap: u_regs.cfg_spill_low\[6\]$_SDFFE_PP0P_ from net _011622_ (complement)
    tap: u_ctrl.u_allocator.free_count[7] from net _019230_ (true)
    tap: u_regs.cfg_spill_low\[7\]$_SDFFE_PP0P_ from net _017469_ (true)
    tap: u_ctrl.u_allocator.free_count[8] from net _019253_ (true)
    tap: u_regs.cfg_spill_low\[8\]$_SDFFE_PP0P_ from net _017470_ (true)
    tap: u_ctrl.u_allocator.free_count[9] from net _019250_ (complement)
    tap: u_regs.cfg_spill_low\[9\]$_SDFFE_PP0P_ is taken from a net with a scan input or a hold buffer
    tap: u_regs.cfg_spill_low\[9\]$_SDFFE_PP0P_ from net _011625_ (complement)
    tap: the waiting fill from net _056563_

Nets whose wiring changed
-------------------------

The wiring of 60 nets differs between the two DEFs. Of these, 34 are in both DEFs, 26 are in the ECO only and 0 in the base only. The edit script names 60 changed nets. Lengths are the sums of the segments' centre lines, without extensions.

=============================  =======  ========  ================================  ================================  ==================  =================  =======  =====
Net                            Kind     Change    Layers before                     Layers after                      Length before (um)  Length after (um)  Removed  Added
=============================  =======  ========  ================================  ================================  ==================  =================  =======  =====
``_011616_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4              M1 V1 M2 V2 M3 V3 M4              6.579               28.092             0        35
``_011621_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4              M1 V1 M2 V2 M3 V3 M4              7.431               49.632             1        71
``_011622_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4              M1 V1 M2 V2 M3 V3 M4              8.835               51.567             1        38
``_011625_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4              M1 V1 M2 V2 M3 V3 M4              12.306              36.057             1        30
``_017465_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4              M1 V1 M2 V2 M3 V3 M4              0.792               10.743             1        22
``_017466_``                   regular  changed   M1 V1 M2                          M1 V1 M2 V2 M3 V3 M4              0.216               10.977             1        20
``_017467_``                   regular  changed   M1 V1 M2 V2 M3                    M1 V1 M2 V2 M3 V3 M4              0.162               11.649             0        22
``_017468_``                   regular  changed   M1 V1 M2                          M1 V1 M2 V2 M3 V3 M4              0.216               26.595             0        28
``_017469_``                   regular  changed   M1 V1 M2 V2 M3                    M1 V1 M2 V2 M3 V3 M4              1.206               22.233             1        14
``_017470_``                   regular  changed   M1 V1 M2                          M1 V1 M2 V2 M3 V3 M4              0.216               45.399             1        39
``_019230_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4              M1 V1 M2 V2 M3 V3 M4              11.223              26.898             0        6
``_019243_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4              M1 V1 M2 V2 M3 V3 M4              18.837              20.250             1        5
``_019244_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4              M1 V1 M2 V2 M3 V3 M4              7.947               18.537             0        22
``_019246_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4              M1 V1 M2 V2 M3 V3 M4              7.911               24.156             1        11
``_019248_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4              M1 V1 M2 V2 M3 V3 M4              5.310               16.536             0        25
``_019250_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4              M1 V1 M2 V2 M3 V3 M4              13.791              28.944             0        16
``_019253_``                   regular  changed   M1 V1 M2 V2 M3                    M1 V1 M2 V2 M3 V3 M4              1.080               22.571             0        30
``_019254_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4              M1 V1 M2 V2 M3 V3 M4              9.897               19.794             1        21
``_019256_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4              M1 V1 M2 V2 M3 V3 M4              15.603              18.009             1        8
``_019258_``                   regular  changed   M1 V1 M2 V2 M3                    M1 V1 M2 V2 M3 V3 M4              0.144               15.948             0        6
``_056563_``                   regular  changed   M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6  M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6  33.988              57.094             0        53
``_056577_``                   regular  changed   M1 V1 M2 V2 M3                    M1 V1 M2 V2 M3 V3 M4              0.929               6.179              7        11
``meco_differ_8``              regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   57.786             0        79
``meco_differ_9``              regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   17.262             0        43
``meco_equal_0``               regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   0.882              0        11
``meco_equal_1``               regular  ECO only  -                                 M1 V1 M2                          -                   0.324              0        3
``meco_equal_2``               regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   0.846              0        11
``meco_equal_3``               regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   10.428             0        21
``meco_equal_4``               regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   1.278              0        11
``meco_equal_5``               regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   28.968             0        44
``meco_equal_6``               regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   29.100             0        54
``meco_equal_7``               regular  ECO only  -                                 M1 V1 M2 V2 M3                    -                   0.378              0        7
``meco_equal_high``            regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   57.390             0        72
``meco_equal_low``             regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   40.620             0        87
``meco_equal_top``             regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   1.242              0        11
``meco_fill_request_allowed``  regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   17.604             0        35
``meco_fill_request_blocked``  regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   4.566              0        11
``meco_fill_request_term``     regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   6.579              0        11
``meco_low_clear_1``           regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   31.080             0        52
``meco_low_clear_2``           regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   29.766             0        44
``meco_low_clear_3``           regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   17.736             0        26
``meco_low_clear_4``           regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   34.254             0        24
``meco_low_clear_7``           regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   16.956             0        21
``meco_low_clear_8``           regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   33.048             0        15
``meco_low_nonzero``           regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   17.088             0        31
``meco_low_zero_high``         regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   19.836             0        20
``meco_low_zero_low``          regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   3.252              0        11
``meco_low_zero_top``          regular  ECO only  -                                 M1 V1 M2 V2 M3 V3 M4              -                   2.617              0        12
``spare_g001_lo``              regular  changed   M1 V1 M2 V2 M3                    M1 V1 M2 V2 M3 V3 M4              7.065               6.978              61       67
``spare_g002_hi``              regular  changed   M1 V1 M2 V2 M3 V3 M4              M1 V1 M2 V2 M3 V3 M4              6.784               7.210              41       35
``spare_g002_lo``              regular  changed   M1 V1 M2 V2 M3                    M1 V1 M2 V2 M3 V3 M4              7.578               6.327              61       46
``spare_g003_hi``              regular  changed   M1 V1 M2 V2 M3                    M1 V1 M2 V2 M3                    3.319               2.365              30       22
``spare_g003_lo``              regular  changed   M1 V1 M2 V2 M3                    M1 V1 M2 V2 M3 V3 M4              6.318               6.126              62       56
``spare_g006_hi``              regular  changed   M1 V1 M2 V2 M3 V3 M4              M1 V1 M2 V2 M3 V3 M4              4.968               2.970              51       18
``spare_g006_lo``              regular  changed   M1 V1 M2 V2 M3                    M1 V1 M2 V2 M3 V3 M4              9.099               7.035              64       80
``spare_g007_hi``              regular  changed   M1 V1 M2 V2 M3                    M1 V1 M2 V2 M3 V3 M4              3.427               3.151              24       26
``spare_g010_hi``              regular  changed   M1 V1 M2 V2 M3                    M1 V1 M2 V2 M3 V3 M4              4.158               5.119              46       45
``spare_g010_lo``              regular  changed   M1 V1 M2 V2 M3 V3 M4              M1 V1 M2 V2 M3 V3 M4              8.343               7.305              69       82
``spare_g014_hi``              regular  changed   M1 V1 M2 V2 M3                    M1 V1 M2 V2 M3 V3 M4              4.867               4.741              27       26
``spare_g040_lo``              regular  changed   M1 V1 M2 V2 M3 V3 M4              M1 V1 M2 V2 M3 V3 M4              8.298               6.816              52       22
=============================  =======  ========  ================================  ================================  ==================  =================  =======  =====

Layers changed
--------------

Removed and added count the routing elements with a shape on the layer, and nets counts the nets with such an element.

=====  =====  =======  =====  ====
Layer  Type   Removed  Added  Nets
=====  =====  =======  =====  ====
M1     metal  118      139    57
V1     via    118      139    57
M2     metal  476      630    60
V2     via    143      248    59
M3     metal  266      1163   59
V3     via    6        496    57
M4     metal  13       776    57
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

    change list: 26 spare cells, 60 nets rewired, layers changed: M1 V1 M2 V2 M3 V3 M4; unchanged: V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
