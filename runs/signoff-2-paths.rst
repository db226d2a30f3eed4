Worst paths of signoff-2
========================

The worst setup and hold path of mode func at the slow and fast corners, from
the timing reports of the whole sign-off run signoff-2 on final-2, with the
clock tree buffers left out of each listing. The setup miss at the slow corner
sits in the twiddle table's decode, where minimum-size gates drive long wires.
The worst hold path at both corners is a scan input into a lane register, in
mode func where scan_en is 0.

::

    setup, slow_1p08V_125C
    Startpoint: u_twiddle.index_q[2]
                (rising edge-triggered flip-flop clocked by clk_acq)
    Endpoint: u_twiddle.cos_value[7]
              (rising edge-triggered flip-flop clocked by clk_acq)
                                  0.0000    0.0000   clock clk_acq (rise edge)
         1   29.9113    0.0699    0.0422    0.0422 ^ clk_acq (in)
                        0.0332    0.0014    3.8289 ^ u_twiddle.index_q[2]/CLK (sg13g2_sdfrbpq_1)
         6   67.9448    0.4354    0.6179    4.4468 ^ u_twiddle.index_q[2]/Q (sg13g2_sdfrbpq_1)
         7   61.3074    0.3922    0.5110    4.9579 ^ place15646/X (sg13g2_buf_1)
         8  162.2643    1.5073    1.3962    6.3541 v _59520_/Y (sg13g2_nand2_1)
         4   51.3941    0.6361    0.8964    7.2505 ^ _59525_/Y (sg13g2_nand2_1)
         2    6.2112    0.1434    0.2030    7.4535 v _60042_/Y (sg13g2_nor2_1)
         5   89.8221    0.4651    0.4878    7.9413 v place13879/X (sg13g2_buf_1)
         3   28.5998    0.4332    0.5421    8.4835 ^ _60600_/Y (sg13g2_nor2_1)
         2   20.9451    0.2235    0.3030    8.7865 v _60602_/Y (sg13g2_inv_1)
         1    8.5032    0.2764    0.3424    9.1289 ^ _60608_/Y (sg13g2_a221oi_1)
         1    4.4803    0.1114    0.1256    9.2544 v _60609_/Y (sg13g2_nor2_1)
         1   58.9523    1.1701    0.9647   10.2192 ^ _60610_/Y (sg13g2_nor3_1)
         1    8.7977    0.2329    0.3098   10.5290 v _60611_/Y (sg13g2_nor2_1)
         1   40.1429    0.0544    0.2211   10.7501 v place12902/X (sg13g2_buf_8)
         1    4.3100    0.1611    0.0792   10.8292 ^ _60612_/Y (sg13g2_o21ai_1)
         1   36.4323    0.7650    0.6665   11.4957 v _60736_/Y (sg13g2_nand4_1)
         2  159.9035    0.1606    0.4050   11.9007 v place12764/X (sg13g2_buf_8)
         2    6.6328    0.1233    0.2358   12.1365 ^ _61217_/Y (sg13g2_nor2_1)
         2    8.0878    0.0670    0.1024   12.2389 v _61218_/Y (sg13g2_inv_1)
         2    7.7504    0.2129    0.2070   12.4459 ^ _61219_/Y (sg13g2_nor3_1)
         3   18.0068    0.1277    0.2462   12.6921 ^ place12411/X (sg13g2_buf_1)
         1    2.5540    0.0739    0.1227   12.8148 v _61864_/Y (sg13g2_a21oi_1)
         1    3.3882    0.0595    0.1453   12.9601 v _61865_/Y (sg13g2_nand2b_1)
         1   15.8368    0.2441    0.2350   13.1950 ^ _61938_/Y (sg13g2_a21oi_1)
                        0.2442    0.0013   13.1963 ^ u_twiddle.cos_value[7]/D (sg13g2_sdfrbpq_1)
                                           13.1963   data arrival time
                                  9.4300    9.4300   clock clk_acq (rise edge)
         1   29.9113    0.0699    0.0382    9.4682 ^ clk_acq (in)
                        0.0611    0.0120   12.9499 ^ u_twiddle.cos_value[7]/CLK (sg13g2_sdfrbpq_1)
                                 -0.2800   12.6699   clock uncertainty
                                  0.2718   12.9416   clock reconvergence pessimism
                                 -0.3872   12.5544   library setup time
                                           12.5544   data required time
                                           12.5544   data required time
                                          -13.1963   data arrival time
                                           -0.6419   slack (VIOLATED)
    
    hold, fast_1p32V_m40C
    Startpoint: scan_in[1] (input port clocked by clk_acq)
    Endpoint: u_lane1.u_peak.best_q[9]
              (rising edge-triggered flip-flop clocked by clk_acq)
                                  0.0000    0.0000   clock clk_acq (rise edge)
         1   26.4497    0.0272    0.0155    0.0155 ^ clk_acq (in)
         2   57.8770    0.1547    0.1483    0.8733 ^ u_gate_lane1.u_cell/GCLK (sg13g2_slgcp_1)
         1   19.4446    0.0578    0.0834    1.2098 ^ u_lane1.u_gate_peak.u_cell/GCLK (sg13g2_slgcp_1)
                        0.0157    0.0001    1.5380 ^ u_lane1.u_peak.list_a_q[0][47]/CLK (sg13g2_sdfrbpq_1)
                                  0.0000    1.5380 v input external delay
         1    5.1542    0.0122    0.0025    1.5405 v scan_in[1] (in)
         1  176.0915    0.0751    0.0817    1.6222 v input15744/X (sg13g2_buf_4)
                        0.1753    0.0736    1.6958 v u_lane1.u_peak.best_q[9]/SCD (sg13g2_sdfrbpq_1)
                                            1.6958   data arrival time
                                  0.0000    0.0000   clock clk_acq (rise edge)
         1   26.4497    0.0272    0.0171    0.0171 ^ clk_acq (in)
         2   57.8770    0.1547    0.1639    0.9653 ^ u_gate_lane1.u_cell/GCLK (sg13g2_slgcp_1)
         1   19.4446    0.0578    0.0922    1.3372 ^ u_lane1.u_gate_peak.u_cell/GCLK (sg13g2_slgcp_1)
                        0.0172    0.0003    1.7684 ^ u_lane1.u_peak.best_q[9]/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.8184   clock uncertainty
                                  0.0000    1.8184   clock reconvergence pessimism
                                 -0.1235    1.6949   library hold time
                                            1.6949   data required time
                                            1.6949   data required time
                                           -1.6958   data arrival time
                                            0.0010   slack (MET)
    
    setup, fast_1p32V_m40C
    Startpoint: cm_res_ready (input port clocked by clk_acq)
    Endpoint: cm_res_data[6] (rising edge-triggered flip-flop clocked by clk_acq)
                                  0.0000    0.0000   clock clk_acq (rise edge)
         1   26.4497    0.0272    0.0171    0.0171 ^ clk_acq (in)
         2   57.8770    0.1547    0.1639    0.9653 ^ u_gate_lane1.u_cell/GCLK (sg13g2_slgcp_1)
         1   19.4446    0.0578    0.0922    1.3372 ^ u_lane1.u_gate_peak.u_cell/GCLK (sg13g2_slgcp_1)
                        0.0157    0.0001    1.6999 ^ u_lane1.u_peak.list_a_q[0][47]/CLK (sg13g2_sdfrbpq_1)
                                  6.1000    7.7999 v input external delay
         1    6.1843    0.0126    0.0032    7.8031 v cm_res_ready (in)
         3   18.0741    0.0186    0.0514    7.8546 v input15717/X (sg13g2_buf_4)
         2    9.0624    0.0288    0.0338    7.8883 ^ _46149_/Y (sg13g2_inv_1)
         2    9.5273    0.0506    0.0530    7.9413 v _46151_/Y (sg13g2_nand2_1)
         7   56.2273    0.0855    0.0859    8.0272 ^ _46153_/Y (sg13g2_nand2_2)
         6   41.8351    0.0404    0.1079    8.1351 ^ place13483/X (sg13g2_buf_4)
         8   30.5021    0.0312    0.0832    8.2183 ^ place13472/X (sg13g2_buf_4)
         5   19.8778    0.0571    0.0790    8.2974 ^ place13467/X (sg13g2_buf_1)
         1    4.7786    0.0380    0.0355    8.3328 v _82763_/Y (sg13g2_a21oi_1)
         1    5.3993    0.0299    0.2773    8.6101 v hold18190/X (sg13g2_dlygate4sd3_1)
         1    3.5837    0.0202    0.0733    8.6835 v _82764_/X (sg13g2_a21o_1)
                        0.0202    0.0001    8.6836 v cm_res_data[6]/D (sg13g2_sdfrbpq_1)
                                            8.6836   data arrival time
                                  9.4300    9.4300   clock clk_acq (rise edge)
         1   26.4497    0.0272    0.0155    9.4455 ^ clk_acq (in)
                        0.0168    0.0021   11.0551 ^ cm_res_data[6]/CLK (sg13g2_sdfrbpq_1)
                                 -0.2800   10.7751   clock uncertainty
                                  0.0000   10.7751   clock reconvergence pessimism
                                 -0.1327   10.6424   library setup time
                                           10.6424   data required time
                                           10.6424   data required time
                                           -8.6836   data arrival time
                                            1.9588   slack (MET)
    
    hold, slow_1p08V_125C
    Startpoint: scan_in[1] (input port clocked by clk_acq)
    Endpoint: u_lane1.u_peak.best_q[9]
              (rising edge-triggered flip-flop clocked by clk_acq)
                                  0.0000    0.0000   clock clk_acq (rise edge)
         1   29.9113    0.0699    0.0382    0.0382 ^ clk_acq (in)
                        0.0396    0.0011    3.5953 ^ u_seq.job_pass_q[1]/CLK (sg13g2_sdfrbpq_1)
                                  0.0000    3.5953 v input external delay
         1    4.9271    0.0298    0.0054    3.6007 v scan_in[1] (in)
         1  222.9037    0.2912    0.2567    3.8574 v input15744/X (sg13g2_buf_4)
                        0.3565    0.0991    3.9565 v u_lane1.u_peak.best_q[9]/SCD (sg13g2_sdfrbpq_1)
                                            3.9565   data arrival time
                                  0.0000    0.0000   clock clk_acq (rise edge)
         1   29.9113    0.0699    0.0422    0.0422 ^ clk_acq (in)
         2   62.4325    0.3988    0.4168    2.3180 ^ u_gate_lane1.u_cell/GCLK (sg13g2_slgcp_1)
         1   17.2704    0.1249    0.2049    3.2075 ^ u_lane1.u_gate_peak.u_cell/GCLK (sg13g2_slgcp_1)
                        0.0357    0.0003    4.1496 ^ u_lane1.u_peak.best_q[9]/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    4.1996   clock uncertainty
                                  0.0000    4.1996   clock reconvergence pessimism
                                 -0.3379    3.8616   library hold time
                                            3.8616   data required time
                                            3.8616   data required time
                                           -3.9565   data arrival time
                                            0.0949   slack (MET)
