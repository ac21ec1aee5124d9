.. ----------------------------------------------------------------------------
.. release_1_0_timing.rst : worst paths of the release sign-off
.. ----------------------------------------------------------------------------

========================================
Run release_1_0: worst paths at sign-off
========================================

The paths below are cut unchanged from the sign-off command's own timing
reports of run release_1_0 (``build/signoff/LEVEL/timing/MODE/CORNER``), one
worst setup path at the slow corner and one worst hold path at the fast
corner for each level and mode. Sign-off times the flat layout with
extracted parasitics (maximum RC at the slow corner, minimum RC at the fast
corner) and propagated clocks. The delays carry the grade's derates, and
the slew column is held to the transition limits. Both are read from the
SDC as sign-off applies it (``effective.sdc`` of each run):

.. code-block:: text

    set_clock_uncertainty -setup 0.260000 clk
    set_clock_uncertainty -hold 0.050000 clk
    set_timing_derate -early 0.950000
    set_timing_derate -cell_delay -late 1.100000
    set_timing_derate -net_delay -late 1.050000
    set_max_transition 1.000000 [current_design]
    set_max_transition -clock_path 0.400000 [get_clocks {clk}]

1 hist_part, func, setup at the slow corner
===========================================

.. code-block:: text

    Startpoint: g_bank[0].u_bank.u_sram.u_macro
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_bank[0].u_bank.read_data[18]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   22.1485    0.0586    0.0304    0.0304 ^ clk (in)
         1  111.5223    0.0889    0.0864    0.1168 v clkbuf_0_clk/Y (sg13g2_inv_8)
         1  142.1473    0.1419    0.1495    0.2662 ^ clkbuf_1_0_0_clk/Y (sg13g2_inv_8)
         3  307.2315    0.2309    0.2898    0.5561 v clkbuf_2_0_0_clk/Y (sg13g2_inv_8)
         4  284.0393    0.1276    0.3522    0.9083 v clkbuf_3_0_0_clk/X (sg13g2_buf_16)
         5  156.3484    0.0997    0.1651    1.0734 ^ clkbuf_4_1__f_clk/Y (sg13g2_inv_16)
         7   96.6505    0.0585    0.1858    1.2592 ^ clkbuf_5_3__f_clk/X (sg13g2_buf_16)
         2   12.1736    0.0899    0.1776    1.4368 ^ clkbuf_leaf_31_clk/X (sg13g2_buf_1)
                        0.1198    0.0014    1.4382 ^ g_bank[0].u_bank.u_sram.u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
         1   23.6857    0.0942    7.3173    8.7555 ^ g_bank[0].u_bank.u_sram.u_macro/A_DOUT[18] (RM_IHPSG13_2P_512x32_c2_bm_bist)
         1   63.0040    0.0581    0.0730    8.8284 v rebuffer18232/Y (sg13g2_inv_8)
         1  128.9605    0.1196    0.1131    8.9416 ^ rebuffer12878/Y (sg13g2_inv_8)
         1   32.6491    0.0487    0.1185    9.0601 v rebuffer19757/Y (sg13g2_inv_8)
         1   59.3009    0.0603    0.0708    9.1309 ^ rebuffer19758/Y (sg13g2_inv_8)
                        0.0637    0.0117    9.1426 ^ g_bank[0].u_bank.read_data[18]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            9.1426   data arrival time

                                  8.6950    8.6950   clock clk (rise edge)
                                  0.0000    8.6950   clock source latency
         1   22.1485    0.0586    0.0275    8.7225 ^ clk (in)
         1  111.5223    0.0889    0.0746    8.7971 v clkbuf_0_clk/Y (sg13g2_inv_8)
         1  142.1473    0.1419    0.1303    8.9274 ^ clkbuf_1_0_0_clk/Y (sg13g2_inv_8)
         3  307.2315    0.2309    0.2525    9.1799 v clkbuf_2_0_0_clk/Y (sg13g2_inv_8)
         2  151.6676    0.0738    0.2812    9.4611 v clkbuf_3_1_0_clk/X (sg13g2_buf_16)
         4  316.2146    0.1625    0.1498    9.6109 ^ clkbuf_4_5_0_clk/Y (sg13g2_inv_16)
         7  104.1464    0.0681    0.2989    9.9099 ^ clkbuf_5_7_0_clk/X (sg13g2_buf_16)
         7   36.8556    0.0489    0.1405   10.0504 ^ clkbuf_7_43__f_clk/X (sg13g2_buf_8)
         8   32.5839    0.1166    0.1710   10.2214 ^ clkbuf_leaf_288_clk/X (sg13g2_buf_2)
                        0.1166    0.0018   10.2232 ^ g_bank[0].u_bank.read_data[18]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2600    9.9632   clock uncertainty
                                  0.0712   10.0344   clock reconvergence pessimism
                                 -0.3145    9.7199   library setup time
                                            9.7199   data required time
    -------------------------------------------------------------------------------------
                                            9.7199   data required time
                                           -9.1426   data arrival time
    -------------------------------------------------------------------------------------
                                            0.5772   slack (MET)

2 hist_part, func, hold at the fast corner
==========================================

.. code-block:: text

    Startpoint: g_bank[0].u_bank.write_data[14]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_bank[0].u_bank.u_sram.u_macro
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   24.7682    0.0262    0.0134    0.0134 ^ clk (in)
         1   95.0418    0.0286    0.0224    0.0358 v clkbuf_0_clk/Y (sg13g2_inv_8)
         1  119.0530    0.0502    0.0520    0.0879 ^ clkbuf_1_0_0_clk/Y (sg13g2_inv_8)
         3  259.1497    0.0844    0.1003    0.1881 v clkbuf_2_0_0_clk/Y (sg13g2_inv_8)
         2  136.8745    0.0263    0.1418    0.3299 v clkbuf_3_1_0_clk/X (sg13g2_buf_16)
         1   38.7653    0.0334    0.0374    0.3673 ^ clkbuf_4_4_0_clk/Y (sg13g2_inv_4)
         5   59.8732    0.0508    0.0884    0.4558 ^ clkbuf_5_5__f_clk/X (sg13g2_buf_4)
         6   38.0398    0.0365    0.0852    0.5409 ^ clkbuf_7_33__f_clk/X (sg13g2_buf_4)
         8   34.5198    0.0525    0.0788    0.6197 ^ clkbuf_leaf_227_clk/X (sg13g2_buf_2)
                        0.0526    0.0017    0.6214 ^ g_bank[0].u_bank.write_data[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         4   18.5517    0.0514    0.1613    0.7827 v g_bank[0].u_bank.write_data[14]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1    4.3022    0.0189    0.0559    0.8386 v _31331_/Y (sg13g2_nor2b_1)
         1  106.9345    0.1172    0.0991    0.9378 v load_slew8918/X (sg13g2_buf_2)
         1   22.3518    0.0354    0.1339    1.0717 v load_slew8919/X (sg13g2_buf_2)
                        0.0474    0.0018    1.0735 v g_bank[0].u_bank.u_sram.u_macro/B_DIN[14] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                            1.0735   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   24.7682    0.0262    0.0148    0.0148 ^ clk (in)
         1   95.0418    0.0286    0.0259    0.0408 v clkbuf_0_clk/Y (sg13g2_inv_8)
         1  119.0530    0.0502    0.0591    0.0999 ^ clkbuf_1_0_0_clk/Y (sg13g2_inv_8)
         3  259.1497    0.0844    0.1140    0.2138 v clkbuf_2_0_0_clk/Y (sg13g2_inv_8)
         4  279.1665    0.0509    0.1689    0.3827 v clkbuf_3_0_0_clk/X (sg13g2_buf_16)
         5  146.3661    0.0485    0.0958    0.4785 ^ clkbuf_4_1__f_clk/Y (sg13g2_inv_16)
         7   85.6061    0.0231    0.0827    0.5612 ^ clkbuf_5_3__f_clk/X (sg13g2_buf_16)
         2   11.3976    0.0359    0.0765    0.6378 ^ clkbuf_leaf_31_clk/X (sg13g2_buf_1)
                        0.0480    0.0013    0.6391 ^ g_bank[0].u_bank.u_sram.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                  0.0500    0.6891   clock uncertainty
                                 -0.0257    0.6634   clock reconvergence pessimism
                                  0.3408    1.0042   library hold time
                                            1.0042   data required time
    -------------------------------------------------------------------------------------
                                            1.0042   data required time
                                           -1.0735   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0693   slack (MET)

3 hist_part, shift, setup at the slow corner
============================================

.. code-block:: text

    Startpoint: g_bank[0].u_bank.u_sram.u_macro
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_bank[0].u_bank.read_data[18]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   22.1485    0.0586    0.0304    0.0304 ^ clk (in)
         1  111.5223    0.0889    0.0864    0.1168 v clkbuf_0_clk/Y (sg13g2_inv_8)
         1  142.1473    0.1419    0.1495    0.2662 ^ clkbuf_1_0_0_clk/Y (sg13g2_inv_8)
         3  307.2315    0.2309    0.2898    0.5561 v clkbuf_2_0_0_clk/Y (sg13g2_inv_8)
         4  284.0393    0.1276    0.3522    0.9083 v clkbuf_3_0_0_clk/X (sg13g2_buf_16)
         5  156.3484    0.0997    0.1651    1.0734 ^ clkbuf_4_1__f_clk/Y (sg13g2_inv_16)
         7   96.6505    0.0585    0.1858    1.2592 ^ clkbuf_5_3__f_clk/X (sg13g2_buf_16)
         2   12.1736    0.0899    0.1776    1.4368 ^ clkbuf_leaf_31_clk/X (sg13g2_buf_1)
                        0.1198    0.0014    1.4382 ^ g_bank[0].u_bank.u_sram.u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
         1   23.6857    0.0942    7.3173    8.7555 ^ g_bank[0].u_bank.u_sram.u_macro/A_DOUT[18] (RM_IHPSG13_2P_512x32_c2_bm_bist)
         1   63.0040    0.0581    0.0730    8.8284 v rebuffer18232/Y (sg13g2_inv_8)
         1  128.9605    0.1196    0.1131    8.9416 ^ rebuffer12878/Y (sg13g2_inv_8)
         1   32.6491    0.0487    0.1185    9.0601 v rebuffer19757/Y (sg13g2_inv_8)
         1   59.3009    0.0603    0.0708    9.1309 ^ rebuffer19758/Y (sg13g2_inv_8)
                        0.0637    0.0117    9.1426 ^ g_bank[0].u_bank.read_data[18]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            9.1426   data arrival time

                                 40.0000   40.0000   clock clk (rise edge)
                                  0.0000   40.0000   clock source latency
         1   22.1485    0.0586    0.0275   40.0275 ^ clk (in)
         1  111.5223    0.0889    0.0746   40.1021 v clkbuf_0_clk/Y (sg13g2_inv_8)
         1  142.1473    0.1419    0.1303   40.2324 ^ clkbuf_1_0_0_clk/Y (sg13g2_inv_8)
         3  307.2315    0.2309    0.2525   40.4849 v clkbuf_2_0_0_clk/Y (sg13g2_inv_8)
         2  151.6676    0.0738    0.2813   40.7661 v clkbuf_3_1_0_clk/X (sg13g2_buf_16)
         4  316.2146    0.1625    0.1498   40.9159 ^ clkbuf_4_5_0_clk/Y (sg13g2_inv_16)
         7  104.1464    0.0681    0.2989   41.2149 ^ clkbuf_5_7_0_clk/X (sg13g2_buf_16)
         7   36.8556    0.0489    0.1405   41.3554 ^ clkbuf_7_43__f_clk/X (sg13g2_buf_8)
         8   32.5839    0.1166    0.1710   41.5264 ^ clkbuf_leaf_288_clk/X (sg13g2_buf_2)
                        0.1166    0.0018   41.5282 ^ g_bank[0].u_bank.read_data[18]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2600   41.2682   clock uncertainty
                                  0.0712   41.3394   clock reconvergence pessimism
                                 -0.3145   41.0249   library setup time
                                           41.0249   data required time
    -------------------------------------------------------------------------------------
                                           41.0249   data required time
                                           -9.1426   data arrival time
    -------------------------------------------------------------------------------------
                                           31.8822   slack (MET)

4 hist_part, shift, hold at the fast corner
===========================================

.. code-block:: text

    Startpoint: g_bank[0].u_bank.write_data[14]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_bank[0].u_bank.u_sram.u_macro
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   24.7682    0.0262    0.0134    0.0134 ^ clk (in)
         1   95.0418    0.0286    0.0224    0.0358 v clkbuf_0_clk/Y (sg13g2_inv_8)
         1  119.0530    0.0502    0.0520    0.0879 ^ clkbuf_1_0_0_clk/Y (sg13g2_inv_8)
         3  259.1497    0.0844    0.1003    0.1881 v clkbuf_2_0_0_clk/Y (sg13g2_inv_8)
         2  136.8745    0.0263    0.1418    0.3299 v clkbuf_3_1_0_clk/X (sg13g2_buf_16)
         1   38.7653    0.0334    0.0374    0.3673 ^ clkbuf_4_4_0_clk/Y (sg13g2_inv_4)
         5   59.8732    0.0508    0.0884    0.4558 ^ clkbuf_5_5__f_clk/X (sg13g2_buf_4)
         6   38.0398    0.0365    0.0852    0.5409 ^ clkbuf_7_33__f_clk/X (sg13g2_buf_4)
         8   34.5198    0.0525    0.0788    0.6197 ^ clkbuf_leaf_227_clk/X (sg13g2_buf_2)
                        0.0526    0.0017    0.6214 ^ g_bank[0].u_bank.write_data[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         4   18.5517    0.0514    0.1613    0.7827 v g_bank[0].u_bank.write_data[14]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1    4.3022    0.0189    0.0559    0.8386 v _31331_/Y (sg13g2_nor2b_1)
         1  106.9345    0.1172    0.0991    0.9377 v load_slew8918/X (sg13g2_buf_2)
         1   22.3518    0.0354    0.1339    1.0717 v load_slew8919/X (sg13g2_buf_2)
                        0.0474    0.0018    1.0735 v g_bank[0].u_bank.u_sram.u_macro/B_DIN[14] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                            1.0735   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   24.7682    0.0262    0.0148    0.0148 ^ clk (in)
         1   95.0418    0.0286    0.0259    0.0408 v clkbuf_0_clk/Y (sg13g2_inv_8)
         1  119.0530    0.0502    0.0591    0.0999 ^ clkbuf_1_0_0_clk/Y (sg13g2_inv_8)
         3  259.1497    0.0844    0.1140    0.2138 v clkbuf_2_0_0_clk/Y (sg13g2_inv_8)
         4  279.1665    0.0509    0.1689    0.3827 v clkbuf_3_0_0_clk/X (sg13g2_buf_16)
         5  146.3661    0.0485    0.0958    0.4785 ^ clkbuf_4_1__f_clk/Y (sg13g2_inv_16)
         7   85.6061    0.0231    0.0827    0.5612 ^ clkbuf_5_3__f_clk/X (sg13g2_buf_16)
         2   11.3976    0.0359    0.0765    0.6378 ^ clkbuf_leaf_31_clk/X (sg13g2_buf_1)
                        0.0480    0.0013    0.6391 ^ g_bank[0].u_bank.u_sram.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                  0.0500    0.6891   clock uncertainty
                                 -0.0257    0.6634   clock reconvergence pessimism
                                  0.3408    1.0042   library hold time
                                            1.0042   data required time
    -------------------------------------------------------------------------------------
                                            1.0042   data required time
                                           -1.0735   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0693   slack (MET)

5 hist_top, func, setup at the slow corner
==========================================

.. code-block:: text

    Startpoint: g_stats[1].u_stats.u_sram.u_macro
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_stats[1].u_stats.read_data[29]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  100.9707    0.1750    0.1287    0.1287 ^ clk (in)
         1   89.8654    0.0559    0.1968    0.3255 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1   33.9479    0.0773    0.2331    0.5587 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_4)
         2  164.4687    0.2726    0.3637    0.9223 ^ clkbuf_2_0_0_clk/X (sg13g2_buf_4)
         1    7.1171    0.0665    0.2454    1.1677 ^ clkbuf_3_0_0_clk/X (sg13g2_buf_1)
         1   48.7773    0.1001    0.2125    1.3802 ^ clkbuf_4_0_0_clk/X (sg13g2_buf_4)
         1   19.9749    0.1376    0.2342    1.6144 ^ clkbuf_5_0_0_clk/X (sg13g2_buf_1)
         7  163.8963    0.1497    0.2503    1.8647 ^ clkbuf_6_0_0_clk/X (sg13g2_buf_8)
         7   61.1410    0.2030    0.3355    2.2002 ^ clkbuf_7_6__f_clk/X (sg13g2_buf_2)
         1    6.8314    0.0624    0.2027    2.4029 ^ clkbuf_leaf_44_clk/X (sg13g2_buf_1)
                        0.0832    0.0006    2.4035 ^ g_stats[1].u_stats.u_sram.u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
         1   11.6892    0.0813    7.2742    9.6777 ^ g_stats[1].u_stats.u_sram.u_macro/A_DOUT[29] (RM_IHPSG13_2P_512x32_c2_bm_bist)
         1    9.6141    0.1136    0.1137    9.7914 v remap11444/Y (sg13g2_a21oi_2)
         1    9.9505    0.0560    0.0836    9.8751 ^ _11195_/Y (sg13g2_inv_2)
                        0.0560    0.0007    9.8758 ^ g_stats[1].u_stats.read_data[29]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            9.8758   data arrival time

                                  8.6950    8.6950   clock clk (rise edge)
                                  0.0000    8.6950   clock source latency
         2  100.9707    0.1750    0.1165    8.8115 ^ clk (in)
         1   89.8654    0.0559    0.1700    8.9814 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1   33.9479    0.0773    0.2026    9.1840 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_4)
         2  164.4687    0.2726    0.3143    9.4983 ^ clkbuf_2_0_0_clk/X (sg13g2_buf_4)
         1   78.2001    0.0603    0.2294    9.7278 ^ clkbuf_3_1_0_clk/X (sg13g2_buf_16)
         2  201.4622    0.0986    0.1621    9.8898 ^ clkbuf_4_1_0_clk/X (sg13g2_buf_16)
         7  247.9283    0.1143    0.1987   10.0885 ^ clkbuf_5_1__f_clk/X (sg13g2_buf_16)
         4   58.1521    0.1163    0.3164   10.4049 ^ clkbuf_6_1_0_clk/X (sg13g2_buf_4)
         7   52.6852    0.1764    0.2486   10.6535 ^ clkbuf_7_9__f_clk/X (sg13g2_buf_2)
         8   35.8862    0.1290    0.2373   10.8908 ^ clkbuf_leaf_68_clk/X (sg13g2_buf_2)
                        0.1290    0.0026   10.8935 ^ g_stats[1].u_stats.read_data[29]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2600   10.6335   clock uncertainty
                                  0.1190   10.7524   clock reconvergence pessimism
                                 -0.3095   10.4429   library setup time
                                           10.4429   data required time
    -------------------------------------------------------------------------------------
                                           10.4429   data required time
                                           -9.8758   data arrival time
    -------------------------------------------------------------------------------------
                                            0.5671   slack (MET)

6 hist_top, func, hold at the fast corner
=========================================

.. code-block:: text

    Startpoint: scan_in[133] (input port clocked by clk)
    Endpoint: g_stats[0].u_stats.write_addr[0]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   91.0842    0.0712    0.0414    0.0414 ^ clk (in)
         1   71.8709    0.0202    0.0624    0.1039 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1   27.9357    0.0302    0.0923    0.1962 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_4)
         2  135.8792    0.0960    0.1129    0.3091 ^ clkbuf_2_0_0_clk/X (sg13g2_buf_4)
         1   67.3180    0.0229    0.0957    0.4047 ^ clkbuf_3_1_0_clk/X (sg13g2_buf_16)
         2  167.1147    0.0317    0.0679    0.4726 ^ clkbuf_4_1_0_clk/X (sg13g2_buf_16)
         7  214.6201    0.0311    0.0862    0.5588 ^ clkbuf_5_1__f_clk/X (sg13g2_buf_16)
         6   66.0547    0.0328    0.1203    0.6791 ^ clkbuf_leaf_4_clk/X (sg13g2_buf_8)
         7   92.6770    0.0736    0.0975    0.7766 ^ clkbuf_7_12__f_clk/X (sg13g2_buf_4)
         8   64.0232    0.0305    0.0841    0.8607 ^ clkbuf_leaf_81_clk/X (sg13g2_buf_8)
                        0.0386    0.0111    0.8717 ^ u_link_fifo.dl_data[39]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0000    0.8717 v input external delay
         1   52.8718    0.0373    0.0267    0.8984 v scan_in[133] (in)
         1   16.1673    0.0402    0.0648    0.9632 v input5261/X (sg13g2_buf_1)
         1    3.3029    0.0148    0.0464    1.0096 v hold12016/X (sg13g2_buf_1)
                        0.0148    0.0001    1.0098 v g_stats[0].u_stats.write_addr[0]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
                                            1.0098   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   91.0842    0.0712    0.0458    0.0458 ^ clk (in)
         1   71.8709    0.0202    0.0723    0.1181 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1   27.9357    0.0302    0.1058    0.2239 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_4)
         2  135.8792    0.0960    0.1305    0.3544 ^ clkbuf_2_0_0_clk/X (sg13g2_buf_4)
         1    6.8544    0.0270    0.0976    0.4520 ^ clkbuf_3_0_0_clk/X (sg13g2_buf_1)
         1   39.1038    0.0368    0.0794    0.5314 ^ clkbuf_4_0_0_clk/X (sg13g2_buf_4)
         1   18.6425    0.0545    0.0908    0.6222 ^ clkbuf_5_0_0_clk/X (sg13g2_buf_1)
         7  135.0069    0.0510    0.0852    0.7074 ^ clkbuf_6_0_0_clk/X (sg13g2_buf_8)
         6   54.5804    0.0771    0.1444    0.8518 ^ clkbuf_7_2__f_clk/X (sg13g2_buf_2)
         8   33.7590    0.0520    0.1096    0.9613 ^ clkbuf_leaf_17_clk/X (sg13g2_buf_2)
                        0.0521    0.0014    0.9628 ^ g_stats[0].u_stats.write_addr[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.0128   clock uncertainty
                                  0.0000    1.0128   clock reconvergence pessimism
                                 -0.0866    0.9261   library hold time
                                            0.9261   data required time
    -------------------------------------------------------------------------------------
                                            0.9261   data required time
                                           -1.0098   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0836   slack (MET)

7 hist_top, shift, setup at the slow corner
===========================================

.. code-block:: text

    Startpoint: rst_n (input port)
    Endpoint: u_part3 (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000 ^ input external delay
         1    3.2246    0.0331    0.0045    0.0045 ^ rst_n (in)
         1   15.8611    0.0659    0.1399    0.1444 ^ input5222/X (sg13g2_buf_2)
         3   37.2318    0.0820    0.1989    0.3433 ^ load_slew6840/X (sg13g2_buf_4)
         2   35.6447    0.1378    0.2977    0.6409 ^ _09507_/X (sg13g2_mux2_2)
         1   95.8610    0.0965    0.2121    0.8531 ^ load_slew11862/X (sg13g2_buf_8)
         1   73.9904    0.0782    0.2149    1.0680 ^ load_slew11863/X (sg13g2_buf_8)
         1    8.4345    0.0678    0.1723    1.2403 ^ load_slew11864/X (sg13g2_buf_1)
         1  107.0385    0.1024    0.1706    1.4109 ^ load_slew11990/X (sg13g2_buf_8)
         7  241.1241    0.1122    0.2356    1.6465 ^ rstbuf_2_1/X (sg13g2_buf_16)
         8   95.8063    0.1674    0.3809    2.0274 ^ rstbuf_1_13/X (sg13g2_buf_4)
         9   89.4056    0.2906    0.4054    2.4328 ^ rstbuf_0_107/X (sg13g2_buf_2)
                        0.2908    0.0070    2.4399 ^ u_part3/rst_n (hist_part)
                                            2.4399   data arrival time

                                  8.0000    8.0000   max_delay
                                 -1.6978    6.3022   library setup time
                                            6.3022   data required time
    -------------------------------------------------------------------------------------
                                            6.3022   data required time
                                           -2.4399   data arrival time
    -------------------------------------------------------------------------------------
                                            3.8624   slack (MET)

8 hist_top, shift, hold at the fast corner
==========================================

.. code-block:: text

    Startpoint: scan_in[133] (input port clocked by clk)
    Endpoint: g_stats[0].u_stats.write_addr[0]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   91.0842    0.0712    0.0414    0.0414 ^ clk (in)
         1   71.8709    0.0202    0.0624    0.1039 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1   27.9357    0.0302    0.0923    0.1962 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_4)
         2  135.8792    0.0960    0.1129    0.3091 ^ clkbuf_2_0_0_clk/X (sg13g2_buf_4)
         1   67.3180    0.0229    0.0957    0.4047 ^ clkbuf_3_1_0_clk/X (sg13g2_buf_16)
         2  167.1147    0.0317    0.0679    0.4726 ^ clkbuf_4_1_0_clk/X (sg13g2_buf_16)
         7  214.6201    0.0311    0.0862    0.5588 ^ clkbuf_5_1__f_clk/X (sg13g2_buf_16)
         6   66.0547    0.0328    0.1203    0.6791 ^ clkbuf_leaf_4_clk/X (sg13g2_buf_8)
         7   92.6770    0.0736    0.0975    0.7766 ^ clkbuf_7_12__f_clk/X (sg13g2_buf_4)
         8   64.0232    0.0305    0.0841    0.8607 ^ clkbuf_leaf_81_clk/X (sg13g2_buf_8)
                        0.0386    0.0111    0.8717 ^ u_link_fifo.dl_data[39]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0000    0.8717 v input external delay
         1   52.8718    0.0373    0.0267    0.8984 v scan_in[133] (in)
         1   16.1673    0.0402    0.0648    0.9632 v input5261/X (sg13g2_buf_1)
         1    3.3029    0.0148    0.0464    1.0096 v hold12016/X (sg13g2_buf_1)
                        0.0148    0.0001    1.0098 v g_stats[0].u_stats.write_addr[0]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
                                            1.0098   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   91.0842    0.0712    0.0458    0.0458 ^ clk (in)
         1   71.8709    0.0202    0.0723    0.1181 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1   27.9357    0.0302    0.1058    0.2239 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_4)
         2  135.8792    0.0960    0.1305    0.3544 ^ clkbuf_2_0_0_clk/X (sg13g2_buf_4)
         1    6.8544    0.0270    0.0976    0.4520 ^ clkbuf_3_0_0_clk/X (sg13g2_buf_1)
         1   39.1038    0.0368    0.0794    0.5314 ^ clkbuf_4_0_0_clk/X (sg13g2_buf_4)
         1   18.6425    0.0545    0.0908    0.6222 ^ clkbuf_5_0_0_clk/X (sg13g2_buf_1)
         7  135.0069    0.0510    0.0852    0.7074 ^ clkbuf_6_0_0_clk/X (sg13g2_buf_8)
         6   54.5804    0.0771    0.1444    0.8518 ^ clkbuf_7_2__f_clk/X (sg13g2_buf_2)
         8   33.7590    0.0520    0.1096    0.9613 ^ clkbuf_leaf_17_clk/X (sg13g2_buf_2)
                        0.0521    0.0014    0.9628 ^ g_stats[0].u_stats.write_addr[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.0128   clock uncertainty
                                  0.0000    1.0128   clock reconvergence pessimism
                                 -0.0866    0.9261   library hold time
                                            0.9261   data required time
    -------------------------------------------------------------------------------------
                                            0.9261   data required time
                                           -1.0098   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0836   slack (MET)

9 Flat timing across the hierarchy, func, setup at the slow corner
==================================================================

Cut from the worst path that ``make flat-timing`` writes (``build/flat_timing/paths``).

.. code-block:: text

    Startpoint: u_reset_sync.stage2$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_part3/u_mask_count.g_count_row[2].g_count_lane[29].value[3]$_DFF_PN0_
              (recovery check against rising-edge clock clk)
    Path Group: asynchronous
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2    0.1010    0.1745    0.1113    0.1113 ^ clk (in)
         1    0.0899    0.0558    0.1898    0.3011 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1    0.0339    0.0774    0.2132    0.5143 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_4)
         2    0.1645    0.2723    0.3310    0.8453 ^ clkbuf_2_0_0_clk/X (sg13g2_buf_4)
         1    0.0782    0.0604    0.2414    1.0867 ^ clkbuf_3_1_0_clk/X (sg13g2_buf_16)
         2    0.2015    0.0987    0.1708    1.2575 ^ clkbuf_4_1_0_clk/X (sg13g2_buf_16)
         7    0.2479    0.1145    0.2094    1.4668 ^ clkbuf_5_1__f_clk/X (sg13g2_buf_16)
         4    0.0582    0.1165    0.3330    1.7998 ^ clkbuf_6_1_0_clk/X (sg13g2_buf_4)
         5    0.0514    0.1727    0.2603    2.0601 ^ clkbuf_7_10__f_clk/X (sg13g2_buf_2)
         8    0.0478    0.1006    0.2541    2.3142 ^ clkbuf_leaf_70_clk/X (sg13g2_buf_4)
                        0.1009    0.0041    2.3184 ^ u_reset_sync.stage2$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2    0.0084    0.0826    0.3569    2.6753 ^ u_reset_sync.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         2    0.0356    0.1365    0.2640    2.9392 ^ _09507_/X (sg13g2_mux2_2)
         1    0.0959    0.0962    0.1923    3.1316 ^ load_slew11862/X (sg13g2_buf_8)
         1    0.0740    0.0780    0.1964    3.3280 ^ load_slew11863/X (sg13g2_buf_8)
         1    0.0084    0.0679    0.1573    3.4852 ^ load_slew11864/X (sg13g2_buf_1)
         1    0.1070    0.1025    0.1553    3.6406 ^ load_slew11990/X (sg13g2_buf_8)
         7    0.2411    0.1126    0.2164    3.8569 ^ rstbuf_2_1/X (sg13g2_buf_16)
         8    0.0958    0.1673    0.3486    4.2055 ^ rstbuf_1_13/X (sg13g2_buf_4)
         9    0.0894    0.2906    0.3690    4.5745 ^ rstbuf_0_107/X (sg13g2_buf_2)
         1    0.0347    0.0585    0.2271    4.8016 ^ u_part3/input5076/X (sg13g2_buf_8)
         1    0.0086    0.0458    0.1301    4.9317 ^ u_part3/rebuffer18755/X (sg13g2_buf_2)
         1    0.0104    0.0302    0.1052    5.0369 ^ u_part3/load_slew20218/X (sg13g2_buf_8)
         1    0.0102    0.0295    0.0963    5.1333 ^ u_part3/load_slew20480/X (sg13g2_buf_8)
         1    0.0750    0.0766    0.1300    5.2633 ^ u_part3/load_slew20512/X (sg13g2_buf_8)
         1    0.0196    0.0569    0.1807    5.4440 ^ u_part3/load_slew20219/X (sg13g2_buf_4)
         2    0.0746    0.0488    0.1254    5.5695 ^ u_part3/rebuffer18759/X (sg13g2_buf_16)
         1    0.0132    0.0323    0.1188    5.6883 ^ u_part3/rebuffer18757/X (sg13g2_buf_8)
         1    0.0107    0.0300    0.0980    5.7863 ^ u_part3/load_slew20222/X (sg13g2_buf_8)
         1    0.0181    0.0350    0.1008    5.8872 ^ u_part3/load_slew20483/X (sg13g2_buf_8)
         1    0.0779    0.0487    0.1128    6.0000 ^ u_part3/load_slew20513/X (sg13g2_buf_16)
         2    0.0603    0.0441    0.1348    6.1348 ^ u_part3/rebuffer18763/X (sg13g2_buf_16)
         1    0.0465    0.0552    0.1333    6.2681 ^ u_part3/rebuffer18760/X (sg13g2_buf_8)
         2    0.0606    0.0663    0.1441    6.4121 ^ u_part3/rebuffer18756/X (sg13g2_buf_8)
         3    0.1019    0.0987    0.1704    6.5826 ^ u_part3/rebuffer18764/X (sg13g2_buf_8)
         2    0.0564    0.0646    0.1910    6.7736 ^ u_part3/rebuffer18768/X (sg13g2_buf_8)
         1    0.0529    0.0606    0.1506    6.9242 ^ u_part3/rebuffer18769/X (sg13g2_buf_8)
         8    0.0943    0.0566    0.1417    7.0659 ^ u_part3/rstbuf_2_2/X (sg13g2_buf_16)
         8    0.0541    0.1068    0.2089    7.2748 ^ u_part3/rstbuf_1_21/X (sg13g2_buf_4)
         8    0.0537    0.1792    0.2593    7.5341 ^ u_part3/rstbuf_0_176/X (sg13g2_buf_2)
                        0.1792    0.0025    7.5366 ^ u_part3/u_mask_count.g_count_row[2].g_count_lane[29].value[3]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                            7.5366   data arrival time

                                  8.6950    8.6950   clock clk (rise edge)
                                  0.0000    8.6950   clock source latency
         2    0.1010    0.1745    0.1113    8.8063 ^ clk (in)
         2    0.3111    0.1427    0.2435    9.0498 ^ clkbuf_part_root/X (sg13g2_buf_16)
         4    0.2246    0.1144    0.3172    9.3670 ^ clkbuf_part_east/X (sg13g2_buf_16)
         1    0.1115    0.1097    0.1481    9.5151 v u_part3/clkbuf_0_clk/Y (sg13g2_inv_8)
         1    0.1421    0.1488    0.1447    9.6598 ^ u_part3/clkbuf_1_0_0_clk/Y (sg13g2_inv_8)
         3    0.3072    0.2330    0.2696    9.9294 v u_part3/clkbuf_2_0_0_clk/Y (sg13g2_inv_8)
         3    0.2046    0.0957    0.3143   10.2437 v u_part3/clkbuf_3_2__f_clk/X (sg13g2_buf_16)
         7    0.1424    0.0901    0.1500   10.3937 ^ u_part3/clkbuf_4_6__f_clk/Y (sg13g2_inv_16)
         7    0.0618    0.0680    0.1719   10.5656 ^ u_part3/clkbuf_leaf_24_clk/X (sg13g2_buf_8)
         1    0.0061    0.0584    0.1675   10.7331 ^ u_part3/u_mask_count.g_count_row[2].g_count_lane[29].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
         2    0.0276    0.0837    0.0930   10.8261 v u_part3/clkbuf_0__00417_/Y (sg13g2_inv_2)
         7    0.0346    0.0725    0.0857   10.9118 ^ u_part3/clkbuf_leaf_0__00417_/Y (sg13g2_inv_4)
                        0.0727    0.0031   10.9149 ^ u_part3/u_mask_count.g_count_row[2].g_count_lane[29].value[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2600   10.6549   clock uncertainty
                                  0.0000   10.6549   clock reconvergence pessimism
                                 -0.2541   10.4008   library recovery time
                                           10.4008   data required time
    -------------------------------------------------------------------------------------
                                           10.4008   data required time
                                           -7.5366   data arrival time
    -------------------------------------------------------------------------------------
                                            2.8642   slack (MET)

10 Flat timing across the hierarchy, func, hold at the fast corner
==================================================================

Cut from the worst path that ``make flat-timing`` writes (``build/flat_timing/paths``).

.. code-block:: text

    Startpoint: hresetn (input port clocked by hclk)
    Endpoint: u_ahb_bridge.state[1]$_DFFE_PN0P_
              (removal check against rising-edge clock hclk)
    Path Group: asynchronous
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock hclk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    0.0192    0.0229    0.0095    0.0095 ^ hclk (in)
         3    0.1572    0.0183    0.0495    0.0590 ^ clkbuf_hclk_pin/X (sg13g2_buf_16)
         4    0.0540    0.0361    0.0985    0.1575 v clkbuf_1_1__f_hclk/Y (sg13g2_inv_8)
         8    0.0322    0.0294    0.0364    0.1940 ^ clkbuf_leaf_7_hclk/Y (sg13g2_inv_4)
                        0.0295    0.0014    0.1954 ^ u_ahb_bridge.hs_req$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0000    0.1954 ^ input external delay
         1    0.0037    0.0141    0.0020    0.1973 ^ hresetn (in)
         1    0.0157    0.0279    0.0529    0.2502 ^ input3512/X (sg13g2_buf_2)
         1    0.0166    0.0229    0.0651    0.3153 ^ load_slew6783/X (sg13g2_buf_4)
         1    0.0230    0.0376    0.0645    0.3798 ^ load_slew11802/X (sg13g2_buf_2)
         6    0.0701    0.0305    0.0623    0.4421 ^ load_slew6782/X (sg13g2_buf_8)
                        0.0429    0.0148    0.4569 ^ u_ahb_bridge.state[1]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                                            0.4569   data arrival time

                                  0.0000    0.0000   clock hclk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    0.0192    0.0229    0.0095    0.0095 ^ hclk (in)
         3    0.1572    0.0183    0.0495    0.0590 ^ clkbuf_hclk_pin/X (sg13g2_buf_16)
         4    0.0540    0.0361    0.0985    0.1575 v clkbuf_1_1__f_hclk/Y (sg13g2_inv_8)
         7    0.0300    0.0283    0.0334    0.1909 ^ clkbuf_leaf_5_hclk/Y (sg13g2_inv_4)
                        0.0288    0.0031    0.1941 ^ u_ahb_bridge.state[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.2441   clock uncertainty
                                  0.0000    0.2441   clock reconvergence pessimism
                                 -0.0705    0.1736   library removal time
                                            0.1736   data required time
    -------------------------------------------------------------------------------------
                                            0.1736   data required time
                                           -0.4569   data arrival time
    -------------------------------------------------------------------------------------
                                            0.2833   slack (MET)

11 Flat timing across the hierarchy, shift, setup at the slow corner
====================================================================

Cut from the worst path that ``make flat-timing`` writes (``build/flat_timing/paths``).

.. code-block:: text

    Startpoint: rst_n (input port)
    Endpoint: u_part3/u_mask_count.g_count_row[0].g_count_lane[27].value[12]$_DFF_PN0_
              (recovery check against rising-edge clock clk)
    Path Group: asynchronous
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000 ^ input external delay
         1    0.0032    0.0331    0.0041    0.0041 ^ rst_n (in)
         1    0.0159    0.0661    0.1274    0.1315 ^ input5222/X (sg13g2_buf_2)
         3    0.0372    0.0823    0.1810    0.3124 ^ load_slew6840/X (sg13g2_buf_4)
         2    0.0356    0.1362    0.2711    0.5835 ^ _09507_/X (sg13g2_mux2_2)
         1    0.0959    0.0962    0.1922    0.7758 ^ load_slew11862/X (sg13g2_buf_8)
         1    0.0740    0.0780    0.1964    0.9722 ^ load_slew11863/X (sg13g2_buf_8)
         1    0.0084    0.0679    0.1573    1.1294 ^ load_slew11864/X (sg13g2_buf_1)
         1    0.1070    0.1025    0.1553    1.2848 ^ load_slew11990/X (sg13g2_buf_8)
         7    0.2411    0.1126    0.2164    1.5011 ^ rstbuf_2_1/X (sg13g2_buf_16)
         8    0.0958    0.1673    0.3486    1.8497 ^ rstbuf_1_13/X (sg13g2_buf_4)
         9    0.0894    0.2906    0.3690    2.2187 ^ rstbuf_0_107/X (sg13g2_buf_2)
         1    0.0347    0.0585    0.2271    2.4458 ^ u_part3/input5076/X (sg13g2_buf_8)
         1    0.0086    0.0458    0.1301    2.5759 ^ u_part3/rebuffer18755/X (sg13g2_buf_2)
         1    0.0104    0.0302    0.1053    2.6812 ^ u_part3/load_slew20218/X (sg13g2_buf_8)
         1    0.0102    0.0295    0.0963    2.7775 ^ u_part3/load_slew20480/X (sg13g2_buf_8)
         1    0.0750    0.0766    0.1300    2.9075 ^ u_part3/load_slew20512/X (sg13g2_buf_8)
         1    0.0196    0.0569    0.1807    3.0882 ^ u_part3/load_slew20219/X (sg13g2_buf_4)
         2    0.0746    0.0488    0.1254    3.2137 ^ u_part3/rebuffer18759/X (sg13g2_buf_16)
         1    0.0132    0.0323    0.1188    3.3325 ^ u_part3/rebuffer18757/X (sg13g2_buf_8)
         1    0.0107    0.0300    0.0980    3.4305 ^ u_part3/load_slew20222/X (sg13g2_buf_8)
         1    0.0181    0.0350    0.1008    3.5314 ^ u_part3/load_slew20483/X (sg13g2_buf_8)
         1    0.0779    0.0487    0.1128    3.6442 ^ u_part3/load_slew20513/X (sg13g2_buf_16)
         2    0.0603    0.0441    0.1348    3.7790 ^ u_part3/rebuffer18763/X (sg13g2_buf_16)
         1    0.0465    0.0552    0.1333    3.9123 ^ u_part3/rebuffer18760/X (sg13g2_buf_8)
         2    0.0606    0.0663    0.1441    4.0564 ^ u_part3/rebuffer18756/X (sg13g2_buf_8)
         3    0.1019    0.0987    0.1704    4.2268 ^ u_part3/rebuffer18764/X (sg13g2_buf_8)
         2    0.0564    0.0646    0.1910    4.4178 ^ u_part3/rebuffer18768/X (sg13g2_buf_8)
         1    0.0529    0.0606    0.1506    4.5684 ^ u_part3/rebuffer18769/X (sg13g2_buf_8)
         8    0.0943    0.0566    0.1417    4.7101 ^ u_part3/rstbuf_2_2/X (sg13g2_buf_16)
         8    0.0544    0.1073    0.2078    4.9179 ^ u_part3/rstbuf_1_18/X (sg13g2_buf_4)
         8    0.0579    0.1924    0.2671    5.1850 ^ u_part3/rstbuf_0_161/X (sg13g2_buf_2)
                        0.1926    0.0045    5.1896 ^ u_part3/u_mask_count.g_count_row[0].g_count_lane[27].value[12]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                            5.1896   data arrival time

                                  8.0000    8.0000   max_delay
                                 -0.2570    7.7430   library recovery time
                                            7.7430   data required time
    -------------------------------------------------------------------------------------
                                            7.7430   data required time
                                           -5.1896   data arrival time
    -------------------------------------------------------------------------------------
                                            2.5535   slack (MET)

12 Flat timing across the hierarchy, shift, hold at the fast corner
===================================================================

Cut from the worst path that ``make flat-timing`` writes (``build/flat_timing/paths``).

.. code-block:: text

    Startpoint: hresetn (input port clocked by hclk)
    Endpoint: u_ahb_bridge.state[1]$_DFFE_PN0P_
              (removal check against rising-edge clock hclk)
    Path Group: asynchronous
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock hclk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    0.0192    0.0229    0.0095    0.0095 ^ hclk (in)
         3    0.1572    0.0183    0.0495    0.0590 ^ clkbuf_hclk_pin/X (sg13g2_buf_16)
         4    0.0540    0.0361    0.0985    0.1575 v clkbuf_1_1__f_hclk/Y (sg13g2_inv_8)
         8    0.0322    0.0294    0.0364    0.1940 ^ clkbuf_leaf_7_hclk/Y (sg13g2_inv_4)
                        0.0295    0.0014    0.1954 ^ u_ahb_bridge.hs_req$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0000    0.1954 ^ input external delay
         1    0.0037    0.0141    0.0020    0.1973 ^ hresetn (in)
         1    0.0157    0.0279    0.0529    0.2502 ^ input3512/X (sg13g2_buf_2)
         1    0.0166    0.0229    0.0651    0.3153 ^ load_slew6783/X (sg13g2_buf_4)
         1    0.0230    0.0376    0.0645    0.3798 ^ load_slew11802/X (sg13g2_buf_2)
         6    0.0701    0.0305    0.0623    0.4421 ^ load_slew6782/X (sg13g2_buf_8)
                        0.0429    0.0148    0.4569 ^ u_ahb_bridge.state[1]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                                            0.4569   data arrival time

                                  0.0000    0.0000   clock hclk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    0.0192    0.0229    0.0095    0.0095 ^ hclk (in)
         3    0.1572    0.0183    0.0495    0.0590 ^ clkbuf_hclk_pin/X (sg13g2_buf_16)
         4    0.0540    0.0361    0.0985    0.1575 v clkbuf_1_1__f_hclk/Y (sg13g2_inv_8)
         7    0.0300    0.0283    0.0334    0.1909 ^ clkbuf_leaf_5_hclk/Y (sg13g2_inv_4)
                        0.0288    0.0031    0.1941 ^ u_ahb_bridge.state[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.2441   clock uncertainty
                                  0.0000    0.2441   clock reconvergence pessimism
                                 -0.0705    0.1736   library removal time
                                            0.1736   data required time
    -------------------------------------------------------------------------------------
                                            0.1736   data required time
                                           -0.4569   data arrival time
    -------------------------------------------------------------------------------------
                                            0.2833   slack (MET)

