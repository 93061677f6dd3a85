Bonding list
============

.. This file is written by flow/floorplan/pads.py ('make -C flow/oleander pads-doc').
   Edit the bonding order there, never here.

The chip sits in a 64-pad QFN. Pins are numbered counter-clockwise from the
north end of the west edge, sixteen to an edge. The pad ring script places
every pad cell from the same table that this list is written from, so the
two cannot differ. Positions are the centres of the pad cells along their
edge, in um from the die's lower left corner. Each cell's bond pad is
centred on the same line, 105 um in from the die edge.

Pins 41 to 55 face the notch in the north-east corner of the core
and carry supply only.

.. list-table:: West, north to south
   :header-rows: 1

   * - Pin
     - Pad
     - Cell
     - Instance
     - Centre y (um)
   * - 1
     - ``host_data[7]``
     - sg13g2_IOPadIn
     - u_pad_host_data_7
     - 3260.0
   * - 2
     - ``host_data[6]``
     - sg13g2_IOPadIn
     - u_pad_host_data_6
     - 3070.0
   * - 3
     - ``host_data[5]``
     - sg13g2_IOPadIn
     - u_pad_host_data_5
     - 2881.0
   * - 4
     - ``host_data[4]``
     - sg13g2_IOPadIn
     - u_pad_host_data_4
     - 2691.0
   * - 5
     - ``host_data[3]``
     - sg13g2_IOPadIn
     - u_pad_host_data_3
     - 2501.0
   * - 6
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_6
     - 2312.0
   * - 7
     - ``core_clk``
     - sg13g2_IOPadIn
     - u_pad_core_clk
     - 2122.0
   * - 8
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_8
     - 1932.0
   * - 9
     - ``host_clk``
     - sg13g2_IOPadIn
     - u_pad_host_clk
     - 1743.0
   * - 10
     - IOVDD
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_10
     - 1553.0
   * - 11
     - ``host_data[2]``
     - sg13g2_IOPadIn
     - u_pad_host_data_2
     - 1363.0
   * - 12
     - ``host_data[1]``
     - sg13g2_IOPadIn
     - u_pad_host_data_1
     - 1174.0
   * - 13
     - ``host_data[0]``
     - sg13g2_IOPadIn
     - u_pad_host_data_0
     - 984.0
   * - 14
     - ``host_start``
     - sg13g2_IOPadIn
     - u_pad_host_start
     - 794.0
   * - 15
     - ``host_valid``
     - sg13g2_IOPadIn
     - u_pad_host_valid
     - 605.0
   * - 16
     - ``host_ready``
     - sg13g2_IOPadOut16mA
     - u_pad_host_ready
     - 415.0

.. list-table:: South, west to east
   :header-rows: 1

   * - Pin
     - Pad
     - Cell
     - Instance
     - Centre x (um)
   * - 17
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_17
     - 415.0
   * - 18
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_18
     - 605.0
   * - 19
     - IOVSS
     - sg13g2_IOPadIOVss
     - u_pad_iovss_19
     - 794.0
   * - 20
     - IOVDD
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_20
     - 984.0
   * - 21
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_21
     - 1174.0
   * - 22
     - ``tdm_clk``
     - sg13g2_IOPadIn
     - u_pad_tdm_clk
     - 1363.0
   * - 23
     - ``tdm_fsync``
     - sg13g2_IOPadIn
     - u_pad_tdm_fsync
     - 1553.0
   * - 24
     - ``tdm_hwy[0]``
     - sg13g2_IOPadOut16mA
     - u_pad_tdm_hwy_0
     - 1743.0
   * - 25
     - ``tdm_hwy[1]``
     - sg13g2_IOPadOut16mA
     - u_pad_tdm_hwy_1
     - 1932.0
   * - 26
     - IOVSS
     - sg13g2_IOPadIOVss
     - u_pad_iovss_26
     - 2122.0
   * - 27
     - ``tdm_hwy[2]``
     - sg13g2_IOPadOut16mA
     - u_pad_tdm_hwy_2
     - 2312.0
   * - 28
     - ``tdm_hwy[3]``
     - sg13g2_IOPadOut16mA
     - u_pad_tdm_hwy_3
     - 2501.0
   * - 29
     - IOVDD
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_29
     - 2691.0
   * - 30
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_30
     - 2881.0
   * - 31
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_31
     - 3070.0
   * - 32
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_32
     - 3260.0

.. list-table:: East, south to north
   :header-rows: 1

   * - Pin
     - Pad
     - Cell
     - Instance
     - Centre y (um)
   * - 33
     - ``scan_in[0]``
     - sg13g2_IOPadIn
     - u_pad_scan_in_0
     - 442.0
   * - 34
     - ``scan_out[0]``
     - sg13g2_IOPadOut16mA
     - u_pad_scan_out_0
     - 687.0
   * - 35
     - ``scan_in[1]``
     - sg13g2_IOPadIn
     - u_pad_scan_in_1
     - 932.0
   * - 36
     - ``scan_out[1]``
     - sg13g2_IOPadOut16mA
     - u_pad_scan_out_1
     - 1177.0
   * - 37
     - ``scan_in[2]``
     - sg13g2_IOPadIn
     - u_pad_scan_in_2
     - 1422.0
   * - 38
     - ``scan_out[2]``
     - sg13g2_IOPadOut16mA
     - u_pad_scan_out_2
     - 1667.0
   * - 39
     - ``scan_in[3]``
     - sg13g2_IOPadIn
     - u_pad_scan_in_3
     - 1912.0
   * - 40
     - ``scan_out[3]``
     - sg13g2_IOPadOut16mA
     - u_pad_scan_out_3
     - 2157.0
   * - 41
     - VDD (faces the notch)
     - sg13g2_IOPadVdd
     - u_pad_vdd_41
     - 2344.0
   * - 42
     - VSS (faces the notch)
     - sg13g2_IOPadVss
     - u_pad_vss_42
     - 2473.0
   * - 43
     - IOVDD (faces the notch)
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_43
     - 2602.0
   * - 44
     - IOVSS (faces the notch)
     - sg13g2_IOPadIOVss
     - u_pad_iovss_44
     - 2731.0
   * - 45
     - VDD (faces the notch)
     - sg13g2_IOPadVdd
     - u_pad_vdd_45
     - 2860.0
   * - 46
     - VSS (faces the notch)
     - sg13g2_IOPadVss
     - u_pad_vss_46
     - 2989.0
   * - 47
     - IOVDD (faces the notch)
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_47
     - 3118.0
   * - 48
     - IOVSS (faces the notch)
     - sg13g2_IOPadIOVss
     - u_pad_iovss_48
     - 3247.0

.. list-table:: North, east to west
   :header-rows: 1

   * - Pin
     - Pad
     - Cell
     - Instance
     - Centre x (um)
   * - 49
     - VSS (faces the notch)
     - sg13g2_IOPadVss
     - u_pad_vss_49
     - 3252.0
   * - 50
     - VDD (faces the notch)
     - sg13g2_IOPadVdd
     - u_pad_vdd_50
     - 3125.0
   * - 51
     - IOVSS (faces the notch)
     - sg13g2_IOPadIOVss
     - u_pad_iovss_51
     - 2998.0
   * - 52
     - IOVDD (faces the notch)
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_52
     - 2872.0
   * - 53
     - VSS (faces the notch)
     - sg13g2_IOPadVss
     - u_pad_vss_53
     - 2745.0
   * - 54
     - VDD (faces the notch)
     - sg13g2_IOPadVdd
     - u_pad_vdd_54
     - 2618.0
   * - 55
     - IOVSS (faces the notch)
     - sg13g2_IOPadIOVss
     - u_pad_iovss_55
     - 2492.0
   * - 56
     - ``test_mode``
     - sg13g2_IOPadIn
     - u_pad_test_mode
     - 2311.0
   * - 57
     - ``scan_en``
     - sg13g2_IOPadIn
     - u_pad_scan_en
     - 2077.0
   * - 58
     - ``test_clk``
     - sg13g2_IOPadIn
     - u_pad_test_clk
     - 1843.0
   * - 59
     - ``irq``
     - sg13g2_IOPadOut16mA
     - u_pad_irq
     - 1608.0
   * - 60
     - ``rst_n``
     - sg13g2_IOPadIn
     - u_pad_rst_n
     - 1374.0
   * - 61
     - ``spi_miso``
     - sg13g2_IOPadOut16mA
     - u_pad_spi_miso
     - 1140.0
   * - 62
     - ``spi_mosi``
     - sg13g2_IOPadIn
     - u_pad_spi_mosi
     - 906.0
   * - 63
     - ``spi_sclk``
     - sg13g2_IOPadIn
     - u_pad_spi_sclk
     - 671.0
   * - 64
     - ``spi_cs_n``
     - sg13g2_IOPadIn
     - u_pad_spi_cs_n
     - 437.0

That is 36 signal pads, 8 VDD and 8 VSS pads for the core,
and 6 IOVDD and 6 IOVSS pads for the pad ring.
