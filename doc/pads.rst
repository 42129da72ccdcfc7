Pad list
========

This file is generated from the final database (``6_final.odb``) by
scripts/pad_list.py with ``make -f flow/Makefile pads-doc``. The pad order
and positions follow the rules in flow/floorplan.py, so edit those, not the table.

The die is 2817.12 um by 2611.98 um,
with 82 pads in its ring, numbered counter-clockwise from the north end of
the west edge. The offset is that of the pad cell's lower edge along its row,
from the die's west edge on the north and south rows and from the die's south edge
on the west and east rows. The bond pad centre is given in die coordinates. A pad
faces an arm of the L or the notch. The net is the port on the bond pad, or the
supply that the pad brings in.

.. list-table::
   :header-rows: 1

   * - Number
     - Edge
     - Instance
     - Cell
     - Net
     - Offset (um)
     - Bond pad (um)
     - Faces
   * - 1
     - west
     - ``u_pad_sens_clk``
     - ``sg13g2_IOPadIn``
     - ``sens_clk``
     - 2204.00
     - 105.00, 2244.00
     - arm
   * - 2
     - west
     - ``u_pad_sens_valid``
     - ``sg13g2_IOPadIn``
     - ``sens_valid``
     - 2110.00
     - 105.00, 2150.00
     - arm
   * - 3
     - west
     - ``u_pad_sens_sof``
     - ``sg13g2_IOPadIn``
     - ``sens_sof``
     - 2016.00
     - 105.00, 2056.00
     - arm
   * - 4
     - west
     - ``u_pad_sens_pix_0``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[0]``
     - 1922.00
     - 105.00, 1962.00
     - arm
   * - 5
     - west
     - ``u_pad_sens_pix_1``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[1]``
     - 1829.00
     - 105.00, 1869.00
     - arm
   * - 6
     - west
     - ``u_pad_sens_pix_2``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[2]``
     - 1735.00
     - 105.00, 1775.00
     - arm
   * - 7
     - west
     - ``u_pad_sens_pix_3``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[3]``
     - 1641.00
     - 105.00, 1681.00
     - arm
   * - 8
     - west
     - ``u_pad_sens_pix_4``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[4]``
     - 1547.00
     - 105.00, 1587.00
     - arm
   * - 9
     - west
     - ``u_pad_vdd_w``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - 1453.00
     - 105.00, 1493.00
     - arm
   * - 10
     - west
     - ``u_pad_vss_w``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - 1359.00
     - 105.00, 1399.00
     - arm
   * - 11
     - west
     - ``u_pad_sens_pix_5``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[5]``
     - 1266.00
     - 105.00, 1306.00
     - arm
   * - 12
     - west
     - ``u_pad_sens_pix_6``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[6]``
     - 1172.00
     - 105.00, 1212.00
     - arm
   * - 13
     - west
     - ``u_pad_sens_pix_7``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[7]``
     - 1078.00
     - 105.00, 1118.00
     - arm
   * - 14
     - west
     - ``u_pad_sens_pix_8``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[8]``
     - 984.00
     - 105.00, 1024.00
     - arm
   * - 15
     - west
     - ``u_pad_sens_pix_9``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[9]``
     - 890.00
     - 105.00, 930.00
     - arm
   * - 16
     - west
     - ``u_pad_sens_pix_10``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[10]``
     - 796.00
     - 105.00, 836.00
     - arm
   * - 17
     - west
     - ``u_pad_iovdd_w``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - 702.00
     - 105.00, 742.00
     - arm
   * - 18
     - west
     - ``u_pad_iovss_w``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - 608.00
     - 105.00, 648.00
     - arm
   * - 19
     - west
     - ``u_pad_sens_pix_11``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[11]``
     - 515.00
     - 105.00, 555.00
     - arm
   * - 20
     - west
     - ``u_pad_sens_pix_12``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[12]``
     - 421.00
     - 105.00, 461.00
     - arm
   * - 21
     - west
     - ``u_pad_sens_pix_13``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[13]``
     - 327.00
     - 105.00, 367.00
     - arm
   * - 22
     - south
     - ``u_pad_out_sof``
     - ``sg13g2_IOPadOut16mA``
     - ``out_sof``
     - 329.00
     - 369.00, 105.00
     - arm
   * - 23
     - south
     - ``u_pad_out_valid``
     - ``sg13g2_IOPadOut16mA``
     - ``out_valid``
     - 428.00
     - 468.00, 105.00
     - arm
   * - 24
     - south
     - ``u_pad_out_pix_0``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[0]``
     - 527.00
     - 567.00, 105.00
     - arm
   * - 25
     - south
     - ``u_pad_out_pix_1``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[1]``
     - 626.00
     - 666.00, 105.00
     - arm
   * - 26
     - south
     - ``u_pad_vdd_s0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - 725.00
     - 765.00, 105.00
     - arm
   * - 27
     - south
     - ``u_pad_vss_s0``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - 824.00
     - 864.00, 105.00
     - arm
   * - 28
     - south
     - ``u_pad_out_pix_2``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[2]``
     - 923.00
     - 963.00, 105.00
     - arm
   * - 29
     - south
     - ``u_pad_out_pix_3``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[3]``
     - 1022.00
     - 1062.00, 105.00
     - arm
   * - 30
     - south
     - ``u_pad_out_pix_4``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[4]``
     - 1121.00
     - 1161.00, 105.00
     - arm
   * - 31
     - south
     - ``u_pad_out_pix_5``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[5]``
     - 1220.00
     - 1260.00, 105.00
     - arm
   * - 32
     - south
     - ``u_pad_iovdd_s``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - 1319.00
     - 1359.00, 105.00
     - arm
   * - 33
     - south
     - ``u_pad_iovss_s``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - 1418.00
     - 1458.00, 105.00
     - arm
   * - 34
     - south
     - ``u_pad_out_pix_6``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[6]``
     - 1517.00
     - 1557.00, 105.00
     - arm
   * - 35
     - south
     - ``u_pad_out_pix_7``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[7]``
     - 1616.00
     - 1656.00, 105.00
     - arm
   * - 36
     - south
     - ``u_pad_out_pix_8``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[8]``
     - 1715.00
     - 1755.00, 105.00
     - arm
   * - 37
     - south
     - ``u_pad_out_pix_9``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[9]``
     - 1814.00
     - 1854.00, 105.00
     - arm
   * - 38
     - south
     - ``u_pad_vdd_s1``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - 1913.00
     - 1953.00, 105.00
     - arm
   * - 39
     - south
     - ``u_pad_vss_s1``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - 2012.00
     - 2052.00, 105.00
     - arm
   * - 40
     - south
     - ``u_pad_out_pix_10``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[10]``
     - 2111.00
     - 2151.00, 105.00
     - arm
   * - 41
     - south
     - ``u_pad_out_clk``
     - ``sg13g2_IOPadOut16mA``
     - ``out_clk``
     - 2210.00
     - 2250.00, 105.00
     - arm
   * - 42
     - south
     - ``u_pad_out_pix_11``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[11]``
     - 2309.00
     - 2349.00, 105.00
     - arm
   * - 43
     - south
     - ``u_pad_out_pix_12``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[12]``
     - 2408.00
     - 2448.00, 105.00
     - arm
   * - 44
     - east
     - ``u_pad_out_pix_13``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[13]``
     - 329.00
     - 2712.00, 369.00
     - arm
   * - 45
     - east
     - ``u_pad_out_pix_14``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[14]``
     - 426.00
     - 2712.00, 466.00
     - arm
   * - 46
     - east
     - ``u_pad_out_pix_15``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[15]``
     - 524.00
     - 2712.00, 564.00
     - arm
   * - 47
     - east
     - ``u_pad_out_pix_16``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[16]``
     - 621.00
     - 2712.00, 661.00
     - arm
   * - 48
     - east
     - ``u_pad_out_pix_17``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[17]``
     - 719.00
     - 2712.00, 759.00
     - arm
   * - 49
     - east
     - ``u_pad_out_pix_18``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[18]``
     - 816.00
     - 2712.00, 856.00
     - arm
   * - 50
     - east
     - ``u_pad_vdd_e``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - 914.00
     - 2712.00, 954.00
     - arm
   * - 51
     - east
     - ``u_pad_vss_e``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - 1011.00
     - 2712.00, 1051.00
     - arm
   * - 52
     - east
     - ``u_pad_out_pix_19``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[19]``
     - 1109.00
     - 2712.00, 1149.00
     - arm
   * - 53
     - east
     - ``u_pad_out_pix_20``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[20]``
     - 1206.00
     - 2712.00, 1246.00
     - arm
   * - 54
     - east
     - ``u_pad_out_pix_21``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[21]``
     - 1304.00
     - 2712.00, 1344.00
     - arm
   * - 55
     - east
     - ``u_pad_out_pix_22``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[22]``
     - 1401.00
     - 2712.00, 1441.00
     - arm
   * - 56
     - east
     - ``u_pad_out_pix_23``
     - ``sg13g2_IOPadOut16mA``
     - ``out_pix[23]``
     - 1499.00
     - 2712.00, 1539.00
     - arm
   * - 57
     - east
     - ``u_pad_iovdd_e``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - 1588.00
     - 2712.00, 1628.00
     - notch
   * - 58
     - east
     - ``u_pad_iovss_e``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - 1668.00
     - 2712.00, 1708.00
     - notch
   * - 59
     - east
     - ``u_pad_ana_io_3``
     - ``sg13g2_IOPadAnalog``
     - ``ana_io[3]``
     - 2131.00
     - 2712.00, 2171.00
     - notch
   * - 60
     - east
     - ``u_pad_ana_io_2``
     - ``sg13g2_IOPadAnalog``
     - ``ana_io[2]``
     - 2211.00
     - 2712.00, 2251.00
     - notch
   * - 61
     - north
     - ``u_pad_ana_io_1``
     - ``sg13g2_IOPadAnalog``
     - ``ana_io[1]``
     - 2417.00
     - 2457.00, 2506.00
     - notch
   * - 62
     - north
     - ``u_pad_ana_io_0``
     - ``sg13g2_IOPadAnalog``
     - ``ana_io[0]``
     - 2337.00
     - 2377.00, 2506.00
     - notch
   * - 63
     - north
     - ``u_pad_test_mode``
     - ``sg13g2_IOPadIn``
     - ``test_mode``
     - 1883.00
     - 1923.00, 2506.00
     - notch
   * - 64
     - north
     - ``u_pad_scan_en``
     - ``sg13g2_IOPadIn``
     - ``scan_en``
     - 1803.00
     - 1843.00, 2506.00
     - notch
   * - 65
     - north
     - ``u_pad_rst_n``
     - ``sg13g2_IOPadIn``
     - ``rst_n``
     - 1723.00
     - 1763.00, 2506.00
     - notch
   * - 66
     - north
     - ``u_pad_spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - ``spi_miso``
     - 1641.00
     - 1681.00, 2506.00
     - arm
   * - 67
     - north
     - ``u_pad_spi_mosi``
     - ``sg13g2_IOPadIn``
     - ``spi_mosi``
     - 1559.00
     - 1599.00, 2506.00
     - arm
   * - 68
     - north
     - ``u_pad_spi_cs_n``
     - ``sg13g2_IOPadIn``
     - ``spi_cs_n``
     - 1476.00
     - 1516.00, 2506.00
     - arm
   * - 69
     - north
     - ``u_pad_spi_sclk``
     - ``sg13g2_IOPadIn``
     - ``spi_sclk``
     - 1394.00
     - 1434.00, 2506.00
     - arm
   * - 70
     - north
     - ``u_pad_clk``
     - ``sg13g2_IOPadIn``
     - ``clk``
     - 1311.00
     - 1351.00, 2506.00
     - arm
   * - 71
     - north
     - ``u_pad_sens_pix_23``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[23]``
     - 1229.00
     - 1269.00, 2506.00
     - arm
   * - 72
     - north
     - ``u_pad_vss_n``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - 1146.00
     - 1186.00, 2506.00
     - arm
   * - 73
     - north
     - ``u_pad_vdd_n``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - 1064.00
     - 1104.00, 2506.00
     - arm
   * - 74
     - north
     - ``u_pad_sens_pix_22``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[22]``
     - 981.00
     - 1021.00, 2506.00
     - arm
   * - 75
     - north
     - ``u_pad_sens_pix_21``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[21]``
     - 899.00
     - 939.00, 2506.00
     - arm
   * - 76
     - north
     - ``u_pad_sens_pix_20``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[20]``
     - 816.00
     - 856.00, 2506.00
     - arm
   * - 77
     - north
     - ``u_pad_sens_pix_19``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[19]``
     - 734.00
     - 774.00, 2506.00
     - arm
   * - 78
     - north
     - ``u_pad_sens_pix_18``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[18]``
     - 651.00
     - 691.00, 2506.00
     - arm
   * - 79
     - north
     - ``u_pad_sens_pix_17``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[17]``
     - 569.00
     - 609.00, 2506.00
     - arm
   * - 80
     - north
     - ``u_pad_sens_pix_16``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[16]``
     - 486.00
     - 526.00, 2506.00
     - arm
   * - 81
     - north
     - ``u_pad_sens_pix_15``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[15]``
     - 404.00
     - 444.00, 2506.00
     - arm
   * - 82
     - north
     - ``u_pad_sens_pix_14``
     - ``sg13g2_IOPadIn``
     - ``sens_pix[14]``
     - 321.00
     - 361.00, 2506.00
     - arm

Supply pads
-----------

Core supply enters through 5 ``VDD`` and 5 ``VSS`` pads, and I/O supply through 3 ``IOVDD`` and 3 ``IOVSS`` pads.

.. list-table::
   :header-rows: 1

   * - Edge
     - Core supply
     - I/O supply
   * - west
     - ``u_pad_vdd_w``, ``u_pad_vss_w``
     - ``u_pad_iovdd_w``, ``u_pad_iovss_w``
   * - south
     - ``u_pad_vdd_s0``, ``u_pad_vss_s0``, ``u_pad_vdd_s1``, ``u_pad_vss_s1``
     - ``u_pad_iovdd_s``, ``u_pad_iovss_s``
   * - east
     - ``u_pad_vdd_e``, ``u_pad_vss_e``
     - ``u_pad_iovdd_e``, ``u_pad_iovss_e``
   * - north
     - ``u_pad_vss_n``, ``u_pad_vdd_n``
     - none

Analog pads
-----------

The analog pads connect only to their bond pads, and their ``padres`` pins are
left open for the bias and temperature-sense block.

.. list-table::
   :header-rows: 1

   * - Instance
     - Net
     - Edge
     - Faces
   * - ``u_pad_ana_io_3``
     - ``ana_io[3]``
     - east
     - notch
   * - ``u_pad_ana_io_2``
     - ``ana_io[2]``
     - east
     - notch
   * - ``u_pad_ana_io_1``
     - ``ana_io[1]``
     - north
     - notch
   * - ``u_pad_ana_io_0``
     - ``ana_io[0]``
     - north
     - notch

Scan chains
-----------

In ``test_mode`` each chain shifts in from a sensor pad and out on an output pad.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Scan in
     - Scan out
   * - 0
     - 1069
     - ``u_pad_sens_pix_0`` (``sens_pix[0]``)
     - ``u_pad_out_pix_0`` (``out_pix[0]``)
   * - 1
     - 1070
     - ``u_pad_sens_pix_1`` (``sens_pix[1]``)
     - ``u_pad_out_pix_1`` (``out_pix[1]``)
   * - 2
     - 1070
     - ``u_pad_sens_pix_2`` (``sens_pix[2]``)
     - ``u_pad_out_pix_2`` (``out_pix[2]``)
   * - 3
     - 1070
     - ``u_pad_sens_pix_3`` (``sens_pix[3]``)
     - ``u_pad_out_pix_3`` (``out_pix[3]``)
   * - 4
     - 1069
     - ``u_pad_sens_pix_4`` (``sens_pix[4]``)
     - ``u_pad_out_pix_4`` (``out_pix[4]``)
   * - 5
     - 1069
     - ``u_pad_sens_pix_5`` (``sens_pix[5]``)
     - ``u_pad_out_pix_5`` (``out_pix[5]``)
   * - 6
     - 1069
     - ``u_pad_sens_pix_6`` (``sens_pix[6]``)
     - ``u_pad_out_pix_6`` (``out_pix[6]``)
   * - 7
     - 1069
     - ``u_pad_sens_pix_7`` (``sens_pix[7]``)
     - ``u_pad_out_pix_7`` (``out_pix[7]``)
