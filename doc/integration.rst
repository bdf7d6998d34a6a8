Helena-VCE integration
======================

Helena-VCE is delivered as a hard block, one instance for each inter-switch
port of the chip. The PCS and SerDes of its link lie to the west of the block
and the crossbar to the east. Figures below are those of the layout of runs 05
and 06. The outline is computed from each synthesis until RTL freeze, when it
is fixed, and the block is not yet signed off.

Outline and pins
----------------

The block is a 1.6:1 rectangle of 2,959.04 x 1,849.52 um (*Helena-VCE
implementation*, section "Outline"). A 300 x 300 um notch at the southwest
corner is left to the chip for its process monitor beside the SerDes. With its
20 um halo the block keeps a 320 x 320 um square at that corner free of cells,
wires and pins on every layer up to TopMetal2. The block's density was not
checked at this level, so the density inside that square is left to the chip,
which places the process monitor and its fill there.

The 277 signal pins are on three edges, and none is on the south edge. The
order on each edge is given in *Helena-VCE implementation*, section "Pins".
Distances below are from the die's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Edge
     - Layer
     - Pins
   * - west
     - Metal3
     - PCS transmit, ``rx_clk`` and PCS receive, south to north, 73 pins at
       about 10 um from 722 to 1,441 um, between the raised southwest macro
       and the north row of macros
   * - east
     - Metal3
     - crossbar output, then crossbar input, south to north, 98 pins at
       about 10.6 um from 412 to 1,440 um
   * - north
     - Metal4 and Metal2, alternating
     - 106 pins in the three gaps between the north macros. The western gap
       holds ``rx_rst_n`` and the test pins. The central gap holds the
       register port's clock, reset, control and address, ``core_clk`` at
       the centre (1,479 um), then ``core_rst_n`` and the port control pins.
       The eastern gap holds the register port's write and read data.

.. pin order table, written by make pin-order from build/views/helena_vce.pins.tsv

====================== ========= ========== ======= ======== ========== ========== ==========
Pin                    Direction Clock      Edge    Layer    x (um)     y (um)     Width (um)
====================== ========= ========== ======= ======== ========== ========== ==========
``pcs_tx_data[0]``     output    core_clk   west    Metal3   0.440      721.640    0.200
``pcs_tx_data[1]``     output    core_clk   west    Metal3   0.440      731.720    0.200
``pcs_tx_data[2]``     output    core_clk   west    Metal3   0.440      741.800    0.200
``pcs_tx_data[3]``     output    core_clk   west    Metal3   0.440      751.460    0.200
``pcs_tx_data[4]``     output    core_clk   west    Metal3   0.440      761.540    0.200
``pcs_tx_data[5]``     output    core_clk   west    Metal3   0.440      771.620    0.200
``pcs_tx_data[6]``     output    core_clk   west    Metal3   0.440      781.700    0.200
``pcs_tx_data[7]``     output    core_clk   west    Metal3   0.440      791.780    0.200
``pcs_tx_data[8]``     output    core_clk   west    Metal3   0.440      801.440    0.200
``pcs_tx_data[9]``     output    core_clk   west    Metal3   0.440      811.520    0.200
``pcs_tx_data[10]``    output    core_clk   west    Metal3   0.440      821.600    0.200
``pcs_tx_data[11]``    output    core_clk   west    Metal3   0.440      831.680    0.200
``pcs_tx_data[12]``    output    core_clk   west    Metal3   0.440      841.340    0.200
``pcs_tx_data[13]``    output    core_clk   west    Metal3   0.440      851.420    0.200
``pcs_tx_data[14]``    output    core_clk   west    Metal3   0.440      861.500    0.200
``pcs_tx_data[15]``    output    core_clk   west    Metal3   0.440      871.580    0.200
``pcs_tx_data[16]``    output    core_clk   west    Metal3   0.440      881.240    0.200
``pcs_tx_data[17]``    output    core_clk   west    Metal3   0.440      891.320    0.200
``pcs_tx_data[18]``    output    core_clk   west    Metal3   0.440      901.400    0.200
``pcs_tx_data[19]``    output    core_clk   west    Metal3   0.440      911.480    0.200
``pcs_tx_data[20]``    output    core_clk   west    Metal3   0.440      921.560    0.200
``pcs_tx_data[21]``    output    core_clk   west    Metal3   0.440      931.220    0.200
``pcs_tx_data[22]``    output    core_clk   west    Metal3   0.440      941.300    0.200
``pcs_tx_data[23]``    output    core_clk   west    Metal3   0.440      951.380    0.200
``pcs_tx_data[24]``    output    core_clk   west    Metal3   0.440      961.460    0.200
``pcs_tx_data[25]``    output    core_clk   west    Metal3   0.440      971.120    0.200
``pcs_tx_data[26]``    output    core_clk   west    Metal3   0.440      981.200    0.200
``pcs_tx_data[27]``    output    core_clk   west    Metal3   0.440      991.280    0.200
``pcs_tx_data[28]``    output    core_clk   west    Metal3   0.440      1001.360   0.200
``pcs_tx_data[29]``    output    core_clk   west    Metal3   0.440      1011.020   0.200
``pcs_tx_data[30]``    output    core_clk   west    Metal3   0.440      1021.100   0.200
``pcs_tx_data[31]``    output    core_clk   west    Metal3   0.440      1031.180   0.200
``pcs_tx_ctrl[0]``     output    core_clk   west    Metal3   0.440      1041.260   0.200
``pcs_tx_ctrl[1]``     output    core_clk   west    Metal3   0.440      1051.340   0.200
``pcs_tx_ctrl[2]``     output    core_clk   west    Metal3   0.440      1061.000   0.200
``pcs_tx_ctrl[3]``     output    core_clk   west    Metal3   0.440      1071.080   0.200
``rx_clk``             input     clock      west    Metal3   0.440      1081.160   0.200
``pcs_rx_ctrl[0]``     input     rx_clk     west    Metal3   0.440      1091.240   0.200
``pcs_rx_ctrl[1]``     input     rx_clk     west    Metal3   0.440      1100.900   0.200
``pcs_rx_ctrl[2]``     input     rx_clk     west    Metal3   0.440      1110.980   0.200
``pcs_rx_ctrl[3]``     input     rx_clk     west    Metal3   0.440      1121.060   0.200
``pcs_rx_data[0]``     input     rx_clk     west    Metal3   0.440      1131.140   0.200
``pcs_rx_data[1]``     input     rx_clk     west    Metal3   0.440      1140.800   0.200
``pcs_rx_data[2]``     input     rx_clk     west    Metal3   0.440      1150.880   0.200
``pcs_rx_data[3]``     input     rx_clk     west    Metal3   0.440      1160.960   0.200
``pcs_rx_data[4]``     input     rx_clk     west    Metal3   0.440      1171.040   0.200
``pcs_rx_data[5]``     input     rx_clk     west    Metal3   0.440      1181.120   0.200
``pcs_rx_data[6]``     input     rx_clk     west    Metal3   0.440      1190.780   0.200
``pcs_rx_data[7]``     input     rx_clk     west    Metal3   0.440      1200.860   0.200
``pcs_rx_data[8]``     input     rx_clk     west    Metal3   0.440      1210.940   0.200
``pcs_rx_data[9]``     input     rx_clk     west    Metal3   0.440      1221.020   0.200
``pcs_rx_data[10]``    input     rx_clk     west    Metal3   0.440      1230.680   0.200
``pcs_rx_data[11]``    input     rx_clk     west    Metal3   0.440      1240.760   0.200
``pcs_rx_data[12]``    input     rx_clk     west    Metal3   0.440      1250.840   0.200
``pcs_rx_data[13]``    input     rx_clk     west    Metal3   0.440      1260.920   0.200
``pcs_rx_data[14]``    input     rx_clk     west    Metal3   0.440      1270.580   0.200
``pcs_rx_data[15]``    input     rx_clk     west    Metal3   0.440      1280.660   0.200
``pcs_rx_data[16]``    input     rx_clk     west    Metal3   0.440      1290.740   0.200
``pcs_rx_data[17]``    input     rx_clk     west    Metal3   0.440      1300.820   0.200
``pcs_rx_data[18]``    input     rx_clk     west    Metal3   0.440      1310.900   0.200
``pcs_rx_data[19]``    input     rx_clk     west    Metal3   0.440      1320.560   0.200
``pcs_rx_data[20]``    input     rx_clk     west    Metal3   0.440      1330.640   0.200
``pcs_rx_data[21]``    input     rx_clk     west    Metal3   0.440      1340.720   0.200
``pcs_rx_data[22]``    input     rx_clk     west    Metal3   0.440      1350.800   0.200
``pcs_rx_data[23]``    input     rx_clk     west    Metal3   0.440      1360.460   0.200
``pcs_rx_data[24]``    input     rx_clk     west    Metal3   0.440      1370.540   0.200
``pcs_rx_data[25]``    input     rx_clk     west    Metal3   0.440      1380.620   0.200
``pcs_rx_data[26]``    input     rx_clk     west    Metal3   0.440      1390.700   0.200
``pcs_rx_data[27]``    input     rx_clk     west    Metal3   0.440      1400.360   0.200
``pcs_rx_data[28]``    input     rx_clk     west    Metal3   0.440      1410.440   0.200
``pcs_rx_data[29]``    input     rx_clk     west    Metal3   0.440      1420.520   0.200
``pcs_rx_data[30]``    input     rx_clk     west    Metal3   0.440      1430.600   0.200
``pcs_rx_data[31]``    input     rx_clk     west    Metal3   0.440      1440.680   0.200
``rx_rst_n``           input     async      north   Metal4   697.520    1850.500   0.200
``test_mode``          input     static     north   Metal2   700.880    1850.500   0.200
``scan_en``            input     static     north   Metal4   704.240    1850.500   0.200
``scan_in[0]``         input     core_clk   north   Metal2   707.600    1850.500   0.200
``scan_in[1]``         input     core_clk   north   Metal4   710.960    1850.500   0.200
``scan_in[2]``         input     core_clk   north   Metal2   714.800    1850.500   0.200
``scan_in[3]``         input     core_clk   north   Metal4   718.160    1850.500   0.200
``scan_in[4]``         input     core_clk   north   Metal2   721.520    1850.500   0.200
``scan_in[5]``         input     core_clk   north   Metal4   724.880    1850.500   0.200
``scan_in[6]``         input     rx_clk     north   Metal2   728.240    1850.500   0.200
``scan_in[7]``         input     reg_clk    north   Metal4   732.080    1850.500   0.200
``scan_out[0]``        output    core_clk   north   Metal2   735.440    1850.500   0.200
``scan_out[1]``        output    core_clk   north   Metal4   738.800    1850.500   0.200
``scan_out[2]``        output    core_clk   north   Metal2   742.160    1850.500   0.200
``scan_out[3]``        output    core_clk   north   Metal4   745.520    1850.500   0.200
``scan_out[4]``        output    core_clk   north   Metal2   749.360    1850.500   0.200
``scan_out[5]``        output    core_clk   north   Metal4   752.720    1850.500   0.200
``scan_out[6]``        output    rx_clk     north   Metal2   756.080    1850.500   0.200
``scan_out[7]``        output    reg_clk    north   Metal4   759.440    1850.500   0.200
``reg_clk``            input     clock      north   Metal4   1447.760   1850.500   0.200
``reg_rst_n``          input     async      north   Metal2   1449.200   1850.500   0.200
``reg_req``            input     reg_clk    north   Metal4   1451.120   1850.500   0.200
``reg_we``             input     reg_clk    north   Metal2   1453.040   1850.500   0.200
``reg_ack``            output    reg_clk    north   Metal4   1454.480   1850.500   0.200
``reg_err``            output    reg_clk    north   Metal2   1456.400   1850.500   0.200
``reg_addr[0]``        input     reg_clk    north   Metal4   1458.320   1850.500   0.200
``reg_addr[1]``        input     reg_clk    north   Metal2   1460.240   1850.500   0.200
``reg_addr[2]``        input     reg_clk    north   Metal4   1461.680   1850.500   0.200
``reg_addr[3]``        input     reg_clk    north   Metal2   1463.600   1850.500   0.200
``reg_addr[4]``        input     reg_clk    north   Metal4   1465.520   1850.500   0.200
``reg_addr[5]``        input     reg_clk    north   Metal2   1466.960   1850.500   0.200
``reg_addr[6]``        input     reg_clk    north   Metal4   1468.880   1850.500   0.200
``reg_addr[7]``        input     reg_clk    north   Metal2   1470.800   1850.500   0.200
``reg_addr[8]``        input     reg_clk    north   Metal4   1472.240   1850.500   0.200
``reg_addr[9]``        input     reg_clk    north   Metal2   1474.160   1850.500   0.200
``reg_addr[10]``       input     reg_clk    north   Metal4   1476.080   1850.500   0.200
``reg_addr[11]``       input     reg_clk    north   Metal2   1477.520   1850.500   0.200
``core_clk``           input     clock      north   Metal4   1479.440   1850.500   0.200
``core_rst_n``         input     async      north   Metal4   1484.720   1850.500   0.200
``stop_req``           input     async      north   Metal2   1492.400   1850.500   0.200
``stop_ack``           output    core_clk   north   Metal4   1500.560   1850.500   0.200
``link_up``            output    core_clk   north   Metal2   1508.240   1850.500   0.200
``reg_wdata[0]``       input     reg_clk    north   Metal4   2198.480   1850.500   0.200
``reg_wdata[1]``       input     reg_clk    north   Metal2   2199.440   1850.500   0.200
``reg_wdata[2]``       input     reg_clk    north   Metal4   2200.400   1850.500   0.200
``reg_wdata[3]``       input     reg_clk    north   Metal2   2201.360   1850.500   0.200
``reg_wdata[4]``       input     reg_clk    north   Metal4   2202.320   1850.500   0.200
``reg_wdata[5]``       input     reg_clk    north   Metal2   2203.760   1850.500   0.200
``reg_wdata[6]``       input     reg_clk    north   Metal4   2204.720   1850.500   0.200
``reg_wdata[7]``       input     reg_clk    north   Metal2   2205.680   1850.500   0.200
``reg_wdata[8]``       input     reg_clk    north   Metal4   2206.640   1850.500   0.200
``reg_wdata[9]``       input     reg_clk    north   Metal2   2207.600   1850.500   0.200
``reg_wdata[10]``      input     reg_clk    north   Metal4   2208.560   1850.500   0.200
``reg_wdata[11]``      input     reg_clk    north   Metal2   2209.520   1850.500   0.200
``reg_wdata[12]``      input     reg_clk    north   Metal4   2210.960   1850.500   0.200
``reg_wdata[13]``      input     reg_clk    north   Metal2   2211.920   1850.500   0.200
``reg_wdata[14]``      input     reg_clk    north   Metal4   2212.880   1850.500   0.200
``reg_wdata[15]``      input     reg_clk    north   Metal2   2213.840   1850.500   0.200
``reg_wdata[16]``      input     reg_clk    north   Metal4   2214.800   1850.500   0.200
``reg_wdata[17]``      input     reg_clk    north   Metal2   2215.760   1850.500   0.200
``reg_wdata[18]``      input     reg_clk    north   Metal4   2216.720   1850.500   0.200
``reg_wdata[19]``      input     reg_clk    north   Metal2   2218.160   1850.500   0.200
``reg_wdata[20]``      input     reg_clk    north   Metal4   2219.120   1850.500   0.200
``reg_wdata[21]``      input     reg_clk    north   Metal2   2220.080   1850.500   0.200
``reg_wdata[22]``      input     reg_clk    north   Metal4   2221.040   1850.500   0.200
``reg_wdata[23]``      input     reg_clk    north   Metal2   2222.000   1850.500   0.200
``reg_wdata[24]``      input     reg_clk    north   Metal4   2222.960   1850.500   0.200
``reg_wdata[25]``      input     reg_clk    north   Metal2   2223.920   1850.500   0.200
``reg_wdata[26]``      input     reg_clk    north   Metal4   2225.360   1850.500   0.200
``reg_wdata[27]``      input     reg_clk    north   Metal2   2226.320   1850.500   0.200
``reg_wdata[28]``      input     reg_clk    north   Metal4   2227.280   1850.500   0.200
``reg_wdata[29]``      input     reg_clk    north   Metal2   2228.240   1850.500   0.200
``reg_wdata[30]``      input     reg_clk    north   Metal4   2229.200   1850.500   0.200
``reg_wdata[31]``      input     reg_clk    north   Metal2   2230.160   1850.500   0.200
``reg_rdata[0]``       output    reg_clk    north   Metal4   2231.120   1850.500   0.200
``reg_rdata[1]``       output    reg_clk    north   Metal2   2232.560   1850.500   0.200
``reg_rdata[2]``       output    reg_clk    north   Metal4   2233.520   1850.500   0.200
``reg_rdata[3]``       output    reg_clk    north   Metal2   2234.480   1850.500   0.200
``reg_rdata[4]``       output    reg_clk    north   Metal4   2235.440   1850.500   0.200
``reg_rdata[5]``       output    reg_clk    north   Metal2   2236.400   1850.500   0.200
``reg_rdata[6]``       output    reg_clk    north   Metal4   2237.360   1850.500   0.200
``reg_rdata[7]``       output    reg_clk    north   Metal2   2238.320   1850.500   0.200
``reg_rdata[8]``       output    reg_clk    north   Metal4   2239.280   1850.500   0.200
``reg_rdata[9]``       output    reg_clk    north   Metal2   2240.720   1850.500   0.200
``reg_rdata[10]``      output    reg_clk    north   Metal4   2241.680   1850.500   0.200
``reg_rdata[11]``      output    reg_clk    north   Metal2   2242.640   1850.500   0.200
``reg_rdata[12]``      output    reg_clk    north   Metal4   2243.600   1850.500   0.200
``reg_rdata[13]``      output    reg_clk    north   Metal2   2244.560   1850.500   0.200
``reg_rdata[14]``      output    reg_clk    north   Metal4   2245.520   1850.500   0.200
``reg_rdata[15]``      output    reg_clk    north   Metal2   2246.480   1850.500   0.200
``reg_rdata[16]``      output    reg_clk    north   Metal4   2247.920   1850.500   0.200
``reg_rdata[17]``      output    reg_clk    north   Metal2   2248.880   1850.500   0.200
``reg_rdata[18]``      output    reg_clk    north   Metal4   2249.840   1850.500   0.200
``reg_rdata[19]``      output    reg_clk    north   Metal2   2250.800   1850.500   0.200
``reg_rdata[20]``      output    reg_clk    north   Metal4   2251.760   1850.500   0.200
``reg_rdata[21]``      output    reg_clk    north   Metal2   2252.720   1850.500   0.200
``reg_rdata[22]``      output    reg_clk    north   Metal4   2253.680   1850.500   0.200
``reg_rdata[23]``      output    reg_clk    north   Metal2   2255.120   1850.500   0.200
``reg_rdata[24]``      output    reg_clk    north   Metal4   2256.080   1850.500   0.200
``reg_rdata[25]``      output    reg_clk    north   Metal2   2257.040   1850.500   0.200
``reg_rdata[26]``      output    reg_clk    north   Metal4   2258.000   1850.500   0.200
``reg_rdata[27]``      output    reg_clk    north   Metal2   2258.960   1850.500   0.200
``reg_rdata[28]``      output    reg_clk    north   Metal4   2259.920   1850.500   0.200
``reg_rdata[29]``      output    reg_clk    north   Metal2   2260.880   1850.500   0.200
``reg_rdata[30]``      output    reg_clk    north   Metal4   2262.320   1850.500   0.200
``reg_rdata[31]``      output    reg_clk    north   Metal2   2263.280   1850.500   0.200
``xbar_out_valid``     output    core_clk   east    Metal3   2958.760   412.100    0.200
``xbar_out_ready``     input     core_clk   east    Metal3   2958.760   422.600    0.200
``xbar_out_sof``       output    core_clk   east    Metal3   2958.760   433.100    0.200
``xbar_out_eof``       output    core_clk   east    Metal3   2958.760   443.600    0.200
``xbar_out_abort``     output    core_clk   east    Metal3   2958.760   454.520    0.200
``xbar_out_vc[0]``     output    core_clk   east    Metal3   2958.760   465.020    0.200
``xbar_out_vc[1]``     output    core_clk   east    Metal3   2958.760   475.520    0.200
``xbar_out_vc[2]``     output    core_clk   east    Metal3   2958.760   486.020    0.200
``xbar_out_route[0]``  output    core_clk   east    Metal3   2958.760   496.940    0.200
``xbar_out_route[1]``  output    core_clk   east    Metal3   2958.760   507.440    0.200
``xbar_out_route[2]``  output    core_clk   east    Metal3   2958.760   517.940    0.200
``xbar_out_route[3]``  output    core_clk   east    Metal3   2958.760   528.440    0.200
``xbar_out_route[4]``  output    core_clk   east    Metal3   2958.760   539.360    0.200
``xbar_out_route[5]``  output    core_clk   east    Metal3   2958.760   549.860    0.200
``xbar_out_route[6]``  output    core_clk   east    Metal3   2958.760   560.360    0.200
``xbar_out_route[7]``  output    core_clk   east    Metal3   2958.760   570.860    0.200
``xbar_out_sof_code[0]`` output    core_clk   east    Metal3   2958.760   581.780    0.200
``xbar_out_sof_code[1]`` output    core_clk   east    Metal3   2958.760   592.280    0.200
``xbar_out_sof_code[2]`` output    core_clk   east    Metal3   2958.760   602.780    0.200
``xbar_out_eof_code[0]`` output    core_clk   east    Metal3   2958.760   613.280    0.200
``xbar_out_eof_code[1]`` output    core_clk   east    Metal3   2958.760   624.200    0.200
``xbar_out_data[0]``   output    core_clk   east    Metal3   2958.760   634.700    0.200
``xbar_out_data[1]``   output    core_clk   east    Metal3   2958.760   645.200    0.200
``xbar_out_data[2]``   output    core_clk   east    Metal3   2958.760   655.700    0.200
``xbar_out_data[3]``   output    core_clk   east    Metal3   2958.760   666.200    0.200
``xbar_out_data[4]``   output    core_clk   east    Metal3   2958.760   677.120    0.200
``xbar_out_data[5]``   output    core_clk   east    Metal3   2958.760   687.620    0.200
``xbar_out_data[6]``   output    core_clk   east    Metal3   2958.760   698.120    0.200
``xbar_out_data[7]``   output    core_clk   east    Metal3   2958.760   708.620    0.200
``xbar_out_data[8]``   output    core_clk   east    Metal3   2958.760   719.540    0.200
``xbar_out_data[9]``   output    core_clk   east    Metal3   2958.760   730.040    0.200
``xbar_out_data[10]``  output    core_clk   east    Metal3   2958.760   740.540    0.200
``xbar_out_data[11]``  output    core_clk   east    Metal3   2958.760   751.040    0.200
``xbar_out_data[12]``  output    core_clk   east    Metal3   2958.760   761.960    0.200
``xbar_out_data[13]``  output    core_clk   east    Metal3   2958.760   772.460    0.200
``xbar_out_data[14]``  output    core_clk   east    Metal3   2958.760   782.960    0.200
``xbar_out_data[15]``  output    core_clk   east    Metal3   2958.760   793.460    0.200
``xbar_out_data[16]``  output    core_clk   east    Metal3   2958.760   804.380    0.200
``xbar_out_data[17]``  output    core_clk   east    Metal3   2958.760   814.880    0.200
``xbar_out_data[18]``  output    core_clk   east    Metal3   2958.760   825.380    0.200
``xbar_out_data[19]``  output    core_clk   east    Metal3   2958.760   835.880    0.200
``xbar_out_data[20]``  output    core_clk   east    Metal3   2958.760   846.800    0.200
``xbar_out_data[21]``  output    core_clk   east    Metal3   2958.760   857.300    0.200
``xbar_out_data[22]``  output    core_clk   east    Metal3   2958.760   867.800    0.200
``xbar_out_data[23]``  output    core_clk   east    Metal3   2958.760   878.300    0.200
``xbar_out_data[24]``  output    core_clk   east    Metal3   2958.760   888.800    0.200
``xbar_out_data[25]``  output    core_clk   east    Metal3   2958.760   899.720    0.200
``xbar_out_data[26]``  output    core_clk   east    Metal3   2958.760   910.220    0.200
``xbar_out_data[27]``  output    core_clk   east    Metal3   2958.760   920.720    0.200
``xbar_out_data[28]``  output    core_clk   east    Metal3   2958.760   931.220    0.200
``xbar_out_data[29]``  output    core_clk   east    Metal3   2958.760   942.140    0.200
``xbar_out_data[30]``  output    core_clk   east    Metal3   2958.760   952.640    0.200
``xbar_out_data[31]``  output    core_clk   east    Metal3   2958.760   963.140    0.200
``xbar_in_valid``      input     core_clk   east    Metal3   2958.760   973.640    0.200
``xbar_in_ready``      output    core_clk   east    Metal3   2958.760   984.560    0.200
``xbar_in_sof``        input     core_clk   east    Metal3   2958.760   995.060    0.200
``xbar_in_eof``        input     core_clk   east    Metal3   2958.760   1005.560   0.200
``xbar_in_abort``      input     core_clk   east    Metal3   2958.760   1016.060   0.200
``xbar_in_vc[0]``      input     core_clk   east    Metal3   2958.760   1026.980   0.200
``xbar_in_vc[1]``      input     core_clk   east    Metal3   2958.760   1037.480   0.200
``xbar_in_vc[2]``      input     core_clk   east    Metal3   2958.760   1047.980   0.200
``xbar_in_sof_code[0]`` input     core_clk   east    Metal3   2958.760   1058.480   0.200
``xbar_in_sof_code[1]`` input     core_clk   east    Metal3   2958.760   1069.400   0.200
``xbar_in_sof_code[2]`` input     core_clk   east    Metal3   2958.760   1079.900   0.200
``xbar_in_eof_code[0]`` input     core_clk   east    Metal3   2958.760   1090.400   0.200
``xbar_in_eof_code[1]`` input     core_clk   east    Metal3   2958.760   1100.900   0.200
``xbar_in_data[0]``    input     core_clk   east    Metal3   2958.760   1111.400   0.200
``xbar_in_data[1]``    input     core_clk   east    Metal3   2958.760   1122.320   0.200
``xbar_in_data[2]``    input     core_clk   east    Metal3   2958.760   1132.820   0.200
``xbar_in_data[3]``    input     core_clk   east    Metal3   2958.760   1143.320   0.200
``xbar_in_data[4]``    input     core_clk   east    Metal3   2958.760   1153.820   0.200
``xbar_in_data[5]``    input     core_clk   east    Metal3   2958.760   1164.740   0.200
``xbar_in_data[6]``    input     core_clk   east    Metal3   2958.760   1175.240   0.200
``xbar_in_data[7]``    input     core_clk   east    Metal3   2958.760   1185.740   0.200
``xbar_in_data[8]``    input     core_clk   east    Metal3   2958.760   1196.240   0.200
``xbar_in_data[9]``    input     core_clk   east    Metal3   2958.760   1207.160   0.200
``xbar_in_data[10]``   input     core_clk   east    Metal3   2958.760   1217.660   0.200
``xbar_in_data[11]``   input     core_clk   east    Metal3   2958.760   1228.160   0.200
``xbar_in_data[12]``   input     core_clk   east    Metal3   2958.760   1238.660   0.200
``xbar_in_data[13]``   input     core_clk   east    Metal3   2958.760   1249.580   0.200
``xbar_in_data[14]``   input     core_clk   east    Metal3   2958.760   1260.080   0.200
``xbar_in_data[15]``   input     core_clk   east    Metal3   2958.760   1270.580   0.200
``xbar_in_data[16]``   input     core_clk   east    Metal3   2958.760   1281.080   0.200
``xbar_in_data[17]``   input     core_clk   east    Metal3   2958.760   1292.000   0.200
``xbar_in_data[18]``   input     core_clk   east    Metal3   2958.760   1302.500   0.200
``xbar_in_data[19]``   input     core_clk   east    Metal3   2958.760   1313.000   0.200
``xbar_in_data[20]``   input     core_clk   east    Metal3   2958.760   1323.500   0.200
``xbar_in_data[21]``   input     core_clk   east    Metal3   2958.760   1334.000   0.200
``xbar_in_data[22]``   input     core_clk   east    Metal3   2958.760   1344.920   0.200
``xbar_in_data[23]``   input     core_clk   east    Metal3   2958.760   1355.420   0.200
``xbar_in_data[24]``   input     core_clk   east    Metal3   2958.760   1365.920   0.200
``xbar_in_data[25]``   input     core_clk   east    Metal3   2958.760   1376.420   0.200
``xbar_in_data[26]``   input     core_clk   east    Metal3   2958.760   1387.340   0.200
``xbar_in_data[27]``   input     core_clk   east    Metal3   2958.760   1397.840   0.200
``xbar_in_data[28]``   input     core_clk   east    Metal3   2958.760   1408.340   0.200
``xbar_in_data[29]``   input     core_clk   east    Metal3   2958.760   1418.840   0.200
``xbar_in_data[30]``   input     core_clk   east    Metal3   2958.760   1429.760   0.200
``xbar_in_data[31]``   input     core_clk   east    Metal3   2958.760   1440.260   0.200
====================== ========= ========== ======= ======== ========== ========== ==========

.. end of the pin order table

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins. They are vertical
TopMetal1 stripes 6 um wide, each net every 37.8 um with ``VDD`` and ``VSS``
18.9 um apart, 77 of ``VDD`` and 78 of ``VSS``, over the full height of the
core. Those above the notch start at its halo. The SRAMs' ``VDD!`` and
``VDDARRAY!`` are connected to ``VDD`` inside the block. The block uses Metal1
to Metal5 and TopMetal1, and TopMetal2 over it belongs to the chip.

The chip feeds the pins from horizontal TopMetal2 straps of each net, with
TopVia2 cuts at each crossing. The block's drop analysis takes those straps
400 um apart for each net, ``VDD`` straps at 100 um and ``VSS`` straps at
300 um above the die's bottom edge, which gives 377 feed points on ``VDD`` and
304 on ``VSS``. That pitch and those places are assumptions of the block until
the chip gives its own. If the chip's straps lie farther apart, the block's
drop must be checked again at their places.

The block's static drop is limited to 3% on each rail (36 mV at 1.2 V),
counted from its TopMetal1 pins. The chip's drop up to the pins adds to it and
belongs to the chip's budget. The sign-off's drop analysis on the workload has
not yet run. At placement the block's estimate, at the fast corner with a
default activity, is 3.32% on ``VDD`` and 2.37% on ``VSS`` (run 05), so the
block's share is not yet shown to hold. The block draws about 28.5 mA at 1.2 V
and 106.25 MHz with both directions at full rate, by an estimate from the
synthesized cell counts and the PDK's typical views (*Helena-VCE
implementation*, section "Power grid").

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pin
     - Requirement
   * - ``core_clk``
     - 106.25 MHz from the chip reference. It runs whenever the block is in
       use, during a stop too, since the block gates it inside. Inside the
       block its mean arrival at the sinks is 1.500 ns at the slow corner,
       0.940 ns at the typical and 0.620 ns at the fast one, and its largest
       insertion 1.623 ns (limit 3.0 ns). The chip balances its tree against
       these figures.
   * - ``rx_clk``
     - Recovered clock from the SerDes, 106.25 MHz +/-100 ppm, with no phase
       relation to ``core_clk``. It may stop or give a truncated pulse.
       Largest insertion 0.632 ns at the slow corner.
   * - ``reg_clk``
     - 25 MHz from the management controller. It may stop only while
       ``reg_req`` and ``reg_ack`` are both low. Largest insertion 0.600 ns
       at the slow corner.
   * - ``core_rst_n``, ``rx_rst_n``, ``reg_rst_n``
     - Active low, asserted and released at any time, with no order between
       them. Each is held for at least its minimum length while its clock runs:
       34 ``core_clk`` cycles (320 ns), 16 ``rx_clk`` cycles and 8 ``reg_clk``
       cycles (*Helena-VCE interface*, section "Resets").

Clock figures are measured on the layout with extracted parasitics (runs 05
and 06).
The outside delays that the block allows are 3.8 ns on the PCS pins in both
directions, 4.9 ns on the crossbar pins, ``stop_ack`` and ``link_up``, and
18 ns on the register port. They count from the mean clock arrival at the
block's port registers. The block assumes that each input is driven by an
``sg13g2_buf_4`` and that each output drives at most 20 fF, the input of such
a buffer and about 95 um of wire. ``stop_req`` and the three resets are
asynchronous, and the minimum outside delay is 0 on every port.

Link
----

The link's round trip, from ``pcs_tx_data`` through the neighbouring port
back to ``pcs_rx_data``, both ends' SerDes, PCS and receive pipelines
included, must stay below 64 ``core_clk`` cycles (602 ns) (*Helena-VCE
interface*, section "Loss of sync"). On a longer link a port that comes back
in sync can take a stale LRR for the answer to its new LR, and the two ends'
credits fall out of step. The chip must hold every link that it supports to
this limit.

Stop handshake
--------------

Port disable stops the block's gated core clock by request and acknowledge
(*Helena-VCE interface*, section "Stop and restart"). ``stop_req`` is
asynchronous. The chip raises it and holds it until ``stop_ack`` rises, which
takes at most 557 ``core_clk`` cycles with the crossbar accepting and offering
at full rate. The testbench measured at most 536 to 547 cycles in its runs so
far. A pulse shorter than 3 cycles may be missed. While stopped the port sends
OLS. When ``stop_req`` falls, the clock restarts, ``stop_ack`` falls and the
link comes back through the link reset exchange. ``core_clk`` must keep
running at the pin throughout.

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and every clock runs at
25 MHz. In functional mode both are 0, and each chain's end is gated by
``test_mode``, so ``scan_out`` is 0. The eight chains join ``scan_in[i]`` to
``scan_out[i]``, each shifted by its own clock.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chain
     - Clock
     - Flops
   * - 0 to 5
     - ``core_clk``
     - 876, 876, 875, 876, 876, 875
   * - 6
     - ``rx_clk``
     - 739
   * - 7
     - ``reg_clk``
     - 91

The root gate passes the clock and the reset synchronizers pass their reset
inputs in shift. The chains are stitched by location, so their order and
lengths are those of the delivered netlist.

Views
-----

``make views`` builds the hand-off views from the final layout into
``build/views`` and checks them. It redoes them only when the final layout, the
constraints, the kit's views or the scripts change, takes about a minute, and
is part of ``make signoff``. The figures in this section come from
``make views`` on the layout of run 05.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 18 30

   * - View
     - File
     - Mode
     - Corner
     - Checked
   * - abstract
     - ``helena_vce.lef``
     - any
     - any
     - size equal to the die, a pin for each port of the netlist, supply
       pins on TopMetal1 only, obstructions on Metal1 to Metal5 over the die
       less the keep-out, and no shape in the keep-out
   * - timing model
     - ``helena_vce_MODE_CORNER.lib``, six files
     - ``func``, ``shift``
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
     - read by OpenSTA, ports and arcs against the netlist, clock-to-output
       and minimum period falling from slow to typical to fast
   * - netlist
     - ``helena_vce.v``
     - any
     - any
     - a copy of the final netlist, whose ports the other checks take
   * - parasitics
     - ``helena_vce_CORNER.spef``, three files
     - any
     - each of the three
     - read by the sessions that write the timing models
   * - constraints
     - ``helena_vce.func.sdc`` and ``helena_vce.shift.sdc``, with
       ``helena_vce.clocks.sdc`` and ``helena_vce.io.sdc`` that they source
     - one each
     - any
     - copies of the block's constraints as the sign-off reads them
   * - GDS
     - ``build/flow/gds/helena_vce.gds`` (``make gds``)
     - any
     - any
     - DRC and LVS of the sign-off

The slow corner is 1.08 V and 125 C, the typical 1.2 V and 25 C, and the fast
1.32 V and -40 C. The fast corner uses the PDK's SRAM views at -55 C with the
cell views at -40 C.

Abstract
~~~~~~~~

The abstract is the router's, with two changes. The die starts at
(0.08, 1.34) um, and the router gives the die's upper right corner as the size.
The abstract has the die's size, 2,959.04 x 1,849.52 um, and an ``ORIGIN`` of
(-0.08, -1.34) um, so that its shapes stand in the coordinates of the layout
and the GDS. The router also obstructs every layer in use over the whole die,
keep-out and TopMetal2 included. Its obstructions are replaced by two
rectangles on each of Metal1 to Metal5 that cover the die less the block's
routing blockage of 320 x 320 um at the southwest corner. TopMetal1 holds only
the ``VDD`` and ``VSS`` pins, and TopMetal2 is free. The 277 signal pins carry
the router's antenna areas.

The check reads the die and the keep-out from the final DEF and the ports from
the final netlist. It passed with 279 pins (277 ports, ``VDD`` and ``VSS``).

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only its corner's
libraries loaded, from the final netlist, the corner's parasitics and the
mode's constraints, because a model written with other corners loaded takes
some of their values, and a fast model with slow values hides hold misses at
the chip. The constraints are read without their
``set_driving_cell`` line, since the model counts the driving cell into every
arc, the clock ports' included. The chip's own drivers take its place, by the
input transition on which the model's tables depend. The clock-to-output arcs
include the clock insertion inside the block, which the models also give as
clock tree path arcs.

The crossing bounds between the block's clocks (``set_max_delay`` to a clock)
are left out of the models. No path from or to a port crosses clocks in
either mode, so no port loses a bound.

The check times the final netlist in each mode. Every port that starts a
timed path must have a setup arc, every port that starts an early path a hold
arc, and every output that ends one a clock-to-output arc. Ports that the mode
holds constant (``test_mode`` and ``scan_en``, and ``scan_out`` in ``func``)
have none. The check then loads the three models of a mode as three corners,
times them in a wrapper with propagated clocks and no load, and requires every
clock-to-output time, late and early, and every minimum period to fall from
slow to typical to fast. Each model has 277 ports, arcs on the 3 clocks, setup
arcs on 139 inputs, hold arcs on 135 (the three resets and ``stop_req`` have
none), and clock-to-output arcs on 125 outputs in ``func`` and 133 in
``shift``.

.. list-table:: Timing of the views' sessions and of their models (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Latest clock-to-output
     - Earliest clock-to-output
     - ``core_clk`` minimum period
   * - ``func``
     - slow
     - +1.088
     - +0.368
     - 2.876 (``link_up``)
     - 1.125 (``reg_rdata[20]``)
     - 8.323
   * - ``func``
     - typical
     - +2.465
     - +0.233
     - 1.752
     - 0.690
     - 5.275
   * - ``func``
     - fast
     - +3.075
     - +0.109
     - 1.116
     - 0.453
     - 3.515
   * - ``shift``
     - slow
     - +4.412
     - +0.368
     - 4.731 (``scan_out[5]``)
     - 1.125
     - 8.323
   * - ``shift``
     - typical
     - +6.330
     - +0.233
     - 2.793
     - 0.690
     - 5.275
   * - ``shift``
     - fast
     - +7.425
     - +0.109
     - 1.731
     - 0.453
     - 3.515

The sign-off of run 06 reads setup 2.402 ns at typical and 3.023 ns at fast,
and hold 0.359 ns at slow and 0.099 ns at fast in ``func``. Its extraction sets
the kit's via resistances, and the flow's does not, so the models are up to
10 ps more optimistic on hold than the sign-off.

Parasitics
~~~~~~~~~~

The kit gives one extraction model, at nominal. The parasitics of the final
layout are extracted once with it, with couplings grounded, and each corner's
file scales their capacitance by its ``C_UNIT``: 1.12 at slow, 1 at typical
and 0.88 at fast, as the sign-off does.

Checks of the checks
~~~~~~~~~~~~~~~~~~~~

``make views-selftest`` runs the checks on three faulty sets of views, and
each must fail: the router's abstract as written (its size, origin,
obstructions on TopMetal1 and TopMetal2, and obstructions in the keep-out are
found), a fast model that carries the slow corner's values (its
clock-to-output times and minimum periods are found), and a model with a port
renamed. Each failed as required.
