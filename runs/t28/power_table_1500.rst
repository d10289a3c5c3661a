Power at TT over the workload in mW, by unit and kind, from sign-off's instance report,
with the limits' analysis power of each macro in a column of its own.

=============================  =====  ==============  ========  ==========  ==========  =====  =====
unit                           macro  macro analysis  register  clock gate  clock tree  other  total
=============================  =====  ==============  ========  ==========  ==========  =====  =====
``u_apb``                      -      -               0.15      -           -           -      0.15
``u_buffer``                   3.88   16.00           0.04      0.03        -           0.00   19.95
``u_capture``                  -      -               0.35      0.07        -           -      0.42
``u_ctrl``                     -      -               1.08      0.01        -           0.00   1.10
``u_derotate``                 -      -               0.02      0.00        -           -      0.03
``u_despread``                 -      -               2.22      0.04        -           0.00   2.27
``u_gate_buffer``              -      -               -         0.02        -           -      0.02
``u_gate_capture``             -      -               -         0.01        -           -      0.01
``u_gate_despread``            -      -               -         0.00        -           -      0.00
``u_gate_despread_streams``    -      -               -         0.00        -           -      0.00
``u_gate_phase``               -      -               -         0.01        -           -      0.01
``u_gate_readout``             -      -               -         0.00        -           -      0.00
``u_lane[0].u_gate``           -      -               -         0.01        -           -      0.01
``u_lane[0].u_unit``           5.46   6.00            8.70      0.04        -           0.00   20.20
``u_phase``                    -      -               0.10      0.01        -           -      0.11
``u_readout``                  -      -               0.28      0.07        -           -      0.35
``u_reset_apb``                -      -               0.00      -           -           0.00   0.00
``u_reset_core``               -      -               0.01      -           -           0.00   0.01
``u_sync_core_busy``           -      -               0.00      -           -           -      0.00
``u_sync_core_reset``          -      -               0.00      -           -           -      0.00
flat names, not split by unit  -      -               0.00      -           4.66        10.90  15.56
total                          9.34   22.00           12.96     0.33        4.66        10.90  60.20
=============================  =====  ==============  ========  ==========  ==========  =====  =====

Sign-off's power_mw is 60.20 mW, and the table's total differs from it by +0.000 mW. Of the flat names' other cells, synthesized gates (``_N_``, 76,303 of them) take 9.04 mW, and cells that the flow named (repair, hold, port, scan and test-mode buffers, remapped gates, 9,233 of them) take 1.87 mW.

Clock gates: the duty of ENA in %, and GCLK's rate against the gate's CLK and against ``clk``.

===============================================================  =======================  ========  ========  ========
clock gate                                                       cell                     ENA duty  GCLK/CLK  GCLK/clk
===============================================================  =======================  ========  ========  ========
``u_buffer/g_macro[0].u_ram/u_gate/u_cell``                      ICGx8DC_ASAP7_75t_SL     27.1      0.297     0.271
``u_buffer/g_macro[1].u_ram/u_gate/u_cell``                      ICGx8DC_ASAP7_75t_SL     23.8      0.261     0.238
``u_buffer/g_macro[2].u_ram/u_gate/u_cell``                      ICGx8DC_ASAP7_75t_SL     11.9      0.130     0.119
``u_buffer/g_macro[3].u_ram/u_gate/u_cell``                      ICGx8DC_ASAP7_75t_SL     11.9      0.130     0.119
``u_capture/clockgate$_1``                                       ICGx8DC_ASAP7_75t_SL     20.8      0.633     0.208
``u_capture/clockgate$_2``                                       ICGx3_ASAP7_75t_L        20.8      0.633     0.208
``u_capture/clockgate$_3``                                       ICGx3_ASAP7_75t_SL       20.8      0.633     0.208
``u_capture/clockgate$_4``                                       ICGx3_ASAP7_75t_SL       20.8      0.633     0.208
``u_capture/clockgate$_5``                                       ICGx3_ASAP7_75t_L        20.8      0.633     0.208
``u_capture/clockgate$_6``                                       ICGx3_ASAP7_75t_L        20.8      0.633     0.208
``u_capture/clockgate$_7``                                       ICGx8DC_ASAP7_75t_SL     20.8      0.633     0.208
``u_capture/clockgate$_8``                                       ICGx3_ASAP7_75t_L        10.4      0.316     0.104
``u_capture/clockgate$_9``                                       ICGx3_ASAP7_75t_SL       10.4      0.316     0.104
``u_capture/clockgate$_10``                                      ICGx4_ASAP7_75t_SL       10.4      0.316     0.104
``u_capture/clockgate$_11``                                      ICGx3_ASAP7_75t_L        10.4      0.316     0.104
``u_capture/clockgate$_12``                                      ICGx3_ASAP7_75t_SL       10.4      0.316     0.104
``u_capture/clockgate$_13``                                      ICGx6p67DC_ASAP7_75t_L   10.4      0.316     0.104
``u_capture/clockgate$_14``                                      ICGx3_ASAP7_75t_L        10.4      0.316     0.104
``u_capture/clockgate$_15``                                      ICGx3_ASAP7_75t_SL       10.4      0.316     0.104
``u_capture/clockgate$_16``                                      ICGx3_ASAP7_75t_SL       10.4      0.316     0.104
``u_capture/clockgate$_17``                                      ICGx2_ASAP7_75t_L        10.4      0.316     0.104
``u_capture/clockgate$_18``                                      ICGx3_ASAP7_75t_L        10.4      0.316     0.104
``u_capture/clockgate$_19``                                      ICGx2_ASAP7_75t_SL       10.4      0.316     0.104
``u_capture/clockgate$_20``                                      ICGx2_ASAP7_75t_L        4.8       0.147     0.048
``u_capture/clockgate$_21``                                      ICGx3_ASAP7_75t_L        10.4      0.316     0.104
``u_capture/clockgate$_22``                                      ICGx3_ASAP7_75t_L        10.4      0.316     0.104
``u_capture/clockgate$_23``                                      ICGx3_ASAP7_75t_SL       10.4      0.316     0.104
``u_capture/clockgate$_24``                                      ICGx3_ASAP7_75t_SL       10.4      0.316     0.104
``u_capture/clockgate$_25``                                      ICGx3_ASAP7_75t_SL       10.4      0.316     0.104
``u_capture/clockgate$_26``                                      ICGx8DC_ASAP7_75t_SL     10.4      0.316     0.104
``u_capture/clockgate$_27``                                      ICGx3_ASAP7_75t_L        22.2      0.676     0.222
``u_capture/clockgate$_28``                                      ICGx3_ASAP7_75t_L        22.2      0.676     0.222
``u_capture/clockgate$_29``                                      ICGx3_ASAP7_75t_SL       22.2      0.676     0.222
``u_capture/clockgate$_30``                                      ICGx3_ASAP7_75t_SL       22.2      0.676     0.222
``u_capture/clockgate$_31``                                      ICGx3_ASAP7_75t_SL       22.2      0.676     0.222
``u_capture/clockgate$_32``                                      ICGx8DC_ASAP7_75t_SL     22.2      0.676     0.222
``u_ctrl/clockgate$_1``                                          ICGx4_ASAP7_75t_L        0.0       0.000     0.000
``u_ctrl/clockgate$_2``                                          ICGx3_ASAP7_75t_L        0.0       0.000     0.000
``u_ctrl/clockgate$_3``                                          ICGx3_ASAP7_75t_L        70.2      0.702     0.702
``u_ctrl/clockgate$_4``                                          ICGx4_ASAP7_75t_L        70.2      0.702     0.702
``u_ctrl/clockgate$_5``                                          ICGx2_ASAP7_75t_L        0.0       0.000     0.000
``u_ctrl/clockgate$_6``                                          ICGx3_ASAP7_75t_L        0.0       0.000     0.000
``u_derotate/clockgate$_1``                                      ICGx3_ASAP7_75t_L        0.0       0.001     0.000
``u_derotate/clockgate$_2``                                      ICGx8DC_ASAP7_75t_SL     12.2      0.443     0.122
``u_despread/clockgate$_1``                                      ICGx3_ASAP7_75t_L        4.6       0.213     0.046
``u_despread/clockgate$_2``                                      ICGx3_ASAP7_75t_SL       4.6       0.213     0.046
``u_despread/clockgate$_3``                                      ICGx4_ASAP7_75t_SL       4.6       0.213     0.046
``u_despread/clockgate$_4``                                      ICGx3_ASAP7_75t_L        4.6       0.213     0.046
``u_despread/clockgate$_5``                                      ICGx3_ASAP7_75t_L        4.6       0.213     0.046
``u_despread/clockgate$_6``                                      ICGx3_ASAP7_75t_SL       4.6       0.213     0.046
``u_despread/clockgate$_7``                                      ICGx3_ASAP7_75t_L        4.6       0.213     0.046
``u_despread/clockgate$_8``                                      ICGx3_ASAP7_75t_L        4.6       0.213     0.046
``u_despread/clockgate$_9``                                      ICGx3_ASAP7_75t_L        4.6       0.213     0.046
``u_despread/clockgate$_10``                                     ICGx3_ASAP7_75t_L        4.6       0.213     0.046
``u_despread/clockgate$_11``                                     ICGx3_ASAP7_75t_L        4.6       0.213     0.046
``u_despread/clockgate$_12``                                     ICGx8DC_ASAP7_75t_L      0.0       0.001     0.000
``u_despread/clockgate$_13``                                     ICGx2_ASAP7_75t_SL       0.0       0.001     0.000
``u_despread/clockgate$_14``                                     ICGx2_ASAP7_75t_SL       0.0       0.001     0.000
``u_despread/clockgate$_15``                                     ICGx8DC_ASAP7_75t_SL     0.0       0.001     0.000
``u_despread/clockgate$_16``                                     ICGx3_ASAP7_75t_L        6.1       0.282     0.061
``u_despread/clockgate$_17``                                     ICGx3_ASAP7_75t_SL       6.1       0.282     0.061
``u_despread/clockgate$_18``                                     ICGx4_ASAP7_75t_L        6.1       0.282     0.061
``u_despread/clockgate$_19``                                     ICGx3_ASAP7_75t_L        6.1       0.282     0.061
``u_despread/clockgate$_20``                                     ICGx3_ASAP7_75t_L        6.1       0.282     0.061
``u_despread/clockgate$_21``                                     ICGx4_ASAP7_75t_SL       6.1       0.282     0.061
``u_despread/clockgate$_22``                                     ICGx3_ASAP7_75t_SL       6.1       0.282     0.061
``u_despread/clockgate$_23``                                     ICGx2_ASAP7_75t_L        6.1       0.282     0.061
``u_despread/clockgate$_24``                                     ICGx3_ASAP7_75t_L        6.1       0.282     0.061
``u_despread/clockgate$_25``                                     ICGx3_ASAP7_75t_L        6.1       0.282     0.061
``u_despread/clockgate$_26``                                     ICGx2_ASAP7_75t_L        6.1       0.282     0.061
``u_despread/clockgate$_27``                                     ICGx3_ASAP7_75t_L        7.6       0.351     0.076
``u_despread/clockgate$_28``                                     ICGx3_ASAP7_75t_SL       7.6       0.351     0.076
``u_despread/clockgate$_29``                                     ICGx4_ASAP7_75t_L        7.6       0.351     0.076
``u_despread/clockgate$_30``                                     ICGx3_ASAP7_75t_L        7.6       0.351     0.076
``u_despread/clockgate$_31``                                     ICGx3_ASAP7_75t_L        7.6       0.351     0.076
``u_despread/clockgate$_32``                                     ICGx4_ASAP7_75t_SL       7.6       0.351     0.076
``u_despread/clockgate$_33``                                     ICGx3_ASAP7_75t_SL       7.6       0.351     0.076
``u_despread/clockgate$_34``                                     ICGx3_ASAP7_75t_L        7.6       0.351     0.076
``u_despread/clockgate$_35``                                     ICGx3_ASAP7_75t_L        7.6       0.351     0.076
``u_despread/clockgate$_36``                                     ICGx3_ASAP7_75t_L        7.6       0.351     0.076
``u_despread/clockgate$_37``                                     ICGx3_ASAP7_75t_L        7.6       0.351     0.076
``u_despread/clockgate$_38``                                     ICGx3_ASAP7_75t_L        6.1       0.282     0.061
``u_despread/clockgate$_39``                                     ICGx3_ASAP7_75t_SL       6.1       0.282     0.061
``u_despread/clockgate$_40``                                     ICGx4_ASAP7_75t_SL       6.1       0.282     0.061
``u_despread/clockgate$_41``                                     ICGx3_ASAP7_75t_L        6.1       0.282     0.061
``u_despread/clockgate$_42``                                     ICGx3_ASAP7_75t_L        6.1       0.282     0.061
``u_despread/clockgate$_43``                                     ICGx4_ASAP7_75t_SL       6.1       0.282     0.061
``u_despread/clockgate$_44``                                     ICGx3_ASAP7_75t_SL       6.1       0.282     0.061
``u_despread/clockgate$_45``                                     ICGx3_ASAP7_75t_L        6.1       0.282     0.061
``u_despread/clockgate$_46``                                     ICGx4_ASAP7_75t_SL       6.1       0.282     0.061
``u_despread/clockgate$_47``                                     ICGx3_ASAP7_75t_L        6.1       0.282     0.061
``u_despread/clockgate$_48``                                     ICGx2_ASAP7_75t_L        6.1       0.282     0.061
``u_gate_buffer/u_cell``                                         ICGx8DC_ASAP7_75t_SL     91.2      0.912     0.912
``u_gate_capture/u_cell``                                        ICGx8DC_ASAP7_75t_SL     32.9      0.329     0.329
``u_gate_despread/u_cell``                                       ICGx4_ASAP7_75t_L        21.5      0.215     0.215
``u_gate_despread_streams/u_cell``                               ICGx6p67DC_ASAP7_75t_SL  9.4       0.094     0.094
``u_gate_phase/u_cell``                                          ICGx8DC_ASAP7_75t_SL     27.5      0.275     0.275
``u_gate_readout/u_cell``                                        ICGx3_ASAP7_75t_SL       9.2       0.092     0.092
``u_lane[0].u_gate/u_cell``                                      ICGx6p67DC_ASAP7_75t_SL  45.6      0.456     0.456
``u_lane[0].u_unit/u_gate_rotators/u_cell``                      ICGx8DC_ASAP7_75t_SL     22.4      0.492     0.224
``u_lane[0].u_unit/u_store/u_low/u_read_gate/u_cell``            ICGx8DC_ASAP7_75t_SL     31.2      0.685     0.312
``u_lane[0].u_unit/u_store/u_low/u_write_gate/u_cell``           ICGx8DC_ASAP7_75t_SL     31.2      0.685     0.312
``u_lane[0].u_unit/u_store/u_upper_first/u_read_gate/u_cell``    ICGx8DC_ASAP7_75t_SL     15.6      0.342     0.156
``u_lane[0].u_unit/u_store/u_upper_first/u_write_gate/u_cell``   ICGx8DC_ASAP7_75t_SL     15.6      0.342     0.156
``u_lane[0].u_unit/u_store/u_upper_second/u_read_gate/u_cell``   ICGx8DC_ASAP7_75t_SL     15.6      0.342     0.156
``u_lane[0].u_unit/u_store/u_upper_second/u_write_gate/u_cell``  ICGx8DC_ASAP7_75t_SL     15.6      0.342     0.156
``u_phase/clockgate$_1``                                         ICGx2_ASAP7_75t_SL       3.0       0.108     0.030
``u_phase/clockgate$_2``                                         ICGx3_ASAP7_75t_L        3.0       0.108     0.030
``u_phase/clockgate$_3``                                         ICGx3_ASAP7_75t_L        3.0       0.108     0.030
``u_phase/clockgate$_4``                                         ICGx3_ASAP7_75t_SL       3.0       0.108     0.030
``u_phase/clockgate$_5``                                         ICGx3_ASAP7_75t_SL       3.0       0.108     0.030
``u_phase/clockgate$_6``                                         ICGx3_ASAP7_75t_SL       3.0       0.108     0.030
``u_phase/clockgate$_7``                                         ICGx3_ASAP7_75t_SL       3.0       0.108     0.030
``u_phase/clockgate$_8``                                         ICGx4_ASAP7_75t_SL       3.0       0.108     0.030
``u_phase/clockgate$_9``                                         ICGx3_ASAP7_75t_SL       3.0       0.108     0.030
``u_phase/clockgate$_10``                                        ICGx3_ASAP7_75t_SL       3.0       0.108     0.030
``u_phase/clockgate$_11``                                        ICGx4_ASAP7_75t_SL       3.0       0.108     0.030
``u_phase/clockgate$_12``                                        ICGx3_ASAP7_75t_L        3.0       0.108     0.030
``u_phase/clockgate$_13``                                        ICGx3_ASAP7_75t_SL       3.0       0.108     0.030
``u_phase/clockgate$_14``                                        ICGx4_ASAP7_75t_SL       3.0       0.108     0.030
``u_phase/clockgate$_15``                                        ICGx3_ASAP7_75t_L        0.3       0.013     0.003
``u_phase/clockgate$_16``                                        ICGx3_ASAP7_75t_L        0.3       0.013     0.003
``u_phase/clockgate$_17``                                        ICGx3_ASAP7_75t_L        0.3       0.013     0.003
``u_phase/clockgate$_18``                                        ICGx3_ASAP7_75t_SL       0.3       0.013     0.003
``u_phase/clockgate$_19``                                        ICGx3_ASAP7_75t_SL       0.3       0.013     0.003
``u_phase/clockgate$_20``                                        ICGx4_ASAP7_75t_SL       0.3       0.013     0.003
``u_phase/clockgate$_21``                                        ICGx3_ASAP7_75t_L        0.3       0.013     0.003
``u_phase/clockgate$_22``                                        ICGx3_ASAP7_75t_SL       0.3       0.013     0.003
``u_phase/clockgate$_23``                                        ICGx3_ASAP7_75t_L        0.3       0.013     0.003
``u_phase/clockgate$_24``                                        ICGx3_ASAP7_75t_SL       0.4       0.014     0.004
``u_phase/clockgate$_25``                                        ICGx3_ASAP7_75t_L        0.4       0.014     0.004
``u_phase/clockgate$_26``                                        ICGx3_ASAP7_75t_SL       0.4       0.014     0.004
``u_phase/clockgate$_27``                                        ICGx3_ASAP7_75t_SL       0.4       0.014     0.004
``u_phase/clockgate$_28``                                        ICGx3_ASAP7_75t_L        0.4       0.014     0.004
``u_phase/clockgate$_29``                                        ICGx3_ASAP7_75t_SL       0.4       0.014     0.004
``u_phase/clockgate$_30``                                        ICGx3_ASAP7_75t_SL       0.4       0.014     0.004
``u_phase/clockgate$_31``                                        ICGx3_ASAP7_75t_SL       0.4       0.014     0.004
``u_phase/clockgate$_32``                                        ICGx3_ASAP7_75t_SL       0.4       0.014     0.004
``u_phase/clockgate$_33``                                        ICGx3_ASAP7_75t_SL       0.4       0.014     0.004
``u_phase/clockgate$_34``                                        ICGx2_ASAP7_75t_L        0.4       0.014     0.004
``u_readout/clockgate$_1``                                       ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_2``                                       ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_3``                                       ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_4``                                       ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_5``                                       ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_6``                                       ICGx8DC_ASAP7_75t_SL     1.1       0.121     0.011
``u_readout/clockgate$_7``                                       ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_8``                                       ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_9``                                       ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_10``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_11``                                      ICGx2_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_12``                                      ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_13``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_14``                                      ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_15``                                      ICGx4_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_16``                                      ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_17``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_18``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_19``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_20``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_21``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_22``                                      ICGx2_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_23``                                      ICGx4_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_24``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_25``                                      ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_26``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_27``                                      ICGx8DC_ASAP7_75t_L      1.1       0.121     0.011
``u_readout/clockgate$_28``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_29``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_30``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_31``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_32``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_33``                                      ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_34``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_35``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_36``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_37``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_38``                                      ICGx8DC_ASAP7_75t_SL     1.1       0.121     0.011
``u_readout/clockgate$_39``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_40``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_41``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_42``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_43``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_44``                                      ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_45``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_46``                                      ICGx4_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_47``                                      ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_48``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_49``                                      ICGx8DC_ASAP7_75t_SL     1.1       0.121     0.011
``u_readout/clockgate$_50``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_51``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_52``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_53``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_54``                                      ICGx2_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_55``                                      ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_56``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_57``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_58``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_59``                                      ICGx4_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_60``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_61``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_62``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_63``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_64``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_65``                                      ICGx6p67DC_ASAP7_75t_L   1.1       0.121     0.011
``u_readout/clockgate$_66``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_67``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_68``                                      ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_69``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_70``                                      ICGx8DC_ASAP7_75t_L      1.1       0.121     0.011
``u_readout/clockgate$_71``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_72``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_73``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_74``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_75``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_76``                                      ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_77``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_78``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_79``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_80``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_81``                                      ICGx8DC_ASAP7_75t_SL     1.1       0.121     0.011
``u_readout/clockgate$_82``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_83``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_84``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_85``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_86``                                      ICGx2_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_87``                                      ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_88``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_89``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_90``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_91``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_92``                                      ICGx8DC_ASAP7_75t_SL     1.1       0.121     0.011
``u_readout/clockgate$_93``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_94``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_95``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_96``                                      ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_97``                                      ICGx2_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_98``                                      ICGx4_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_99``                                      ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_100``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_101``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_102``                                     ICGx4_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_103``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_104``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_105``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_106``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_107``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_108``                                     ICGx8DC_ASAP7_75t_SL     1.1       0.121     0.011
``u_readout/clockgate$_109``                                     ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_110``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_111``                                     ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_112``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_113``                                     ICGx8DC_ASAP7_75t_SL     1.1       0.121     0.011
``u_readout/clockgate$_114``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_115``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_116``                                     ICGx5_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_117``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_118``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_119``                                     ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_120``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_121``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_122``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_123``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_124``                                     ICGx8DC_ASAP7_75t_SL     1.1       0.121     0.011
``u_readout/clockgate$_125``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_126``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_127``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_128``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_129``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_130``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_131``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_132``                                     ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_133``                                     ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_134``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_135``                                     ICGx8DC_ASAP7_75t_SL     1.1       0.121     0.011
``u_readout/clockgate$_136``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_137``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_138``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_139``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_140``                                     ICGx2_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_141``                                     ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_142``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_143``                                     ICGx4_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_144``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_145``                                     ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_146``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_147``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_148``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_149``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_150``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_151``                                     ICGx8DC_ASAP7_75t_SL     1.1       0.121     0.011
``u_readout/clockgate$_152``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_153``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_154``                                     ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_155``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_156``                                     ICGx8DC_ASAP7_75t_L      1.1       0.121     0.011
``u_readout/clockgate$_157``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_158``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_159``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_160``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_161``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_162``                                     ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_163``                                     ICGx3_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_164``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_165``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_166``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_167``                                     ICGx8DC_ASAP7_75t_SL     1.1       0.121     0.011
``u_readout/clockgate$_168``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_169``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_170``                                     ICGx4_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_171``                                     ICGx3_ASAP7_75t_SL       1.1       0.121     0.011
``u_readout/clockgate$_172``                                     ICGx2_ASAP7_75t_L        1.1       0.121     0.011
``u_readout/clockgate$_173``                                     ICGx2_ASAP7_75t_SL       8.9       0.968     0.089
``u_readout/clockgate$_174``                                     ICGx2_ASAP7_75t_SL       8.9       0.968     0.089
``u_readout/clockgate$_175``                                     ICGx2_ASAP7_75t_SL       8.9       0.968     0.089
``u_readout/clockgate$_176``                                     ICGx3_ASAP7_75t_SL       8.9       0.968     0.089
``u_readout/clockgate$_177``                                     ICGx3_ASAP7_75t_SL       8.9       0.968     0.089
``u_readout/clockgate$_178``                                     ICGx8DC_ASAP7_75t_L      8.9       0.968     0.089
``u_readout/clockgate$_179``                                     ICGx4_ASAP7_75t_SL       8.9       0.968     0.089
``u_readout/clockgate$_180``                                     ICGx3_ASAP7_75t_SL       8.9       0.968     0.089
``u_readout/clockgate$_181``                                     ICGx4_ASAP7_75t_SL       8.9       0.968     0.089
``u_readout/clockgate$_182``                                     ICGx4_ASAP7_75t_SL       8.9       0.968     0.089
``u_readout/clockgate$_183``                                     ICGx8DC_ASAP7_75t_L      8.9       0.968     0.089
``u_readout/clockgate$_184``                                     ICGx3_ASAP7_75t_L        8.9       0.968     0.089
``u_readout/clockgate$_185``                                     ICGx3_ASAP7_75t_SL       8.9       0.968     0.089
``u_readout/clockgate$_186``                                     ICGx3_ASAP7_75t_SL       8.9       0.968     0.089
``u_readout/clockgate$_187``                                     ICGx3_ASAP7_75t_L        8.9       0.968     0.089
``u_readout/clockgate$_188``                                     ICGx3_ASAP7_75t_L        8.9       0.968     0.089
``u_readout/clockgate$_189``                                     ICGx8DC_ASAP7_75t_L      8.9       0.968     0.089
``u_readout/clockgate$_190``                                     ICGx2_ASAP7_75t_SL       8.9       0.968     0.089
``u_readout/clockgate$_191``                                     ICGx3_ASAP7_75t_SL       8.9       0.968     0.089
``u_readout/clockgate$_192``                                     ICGx3_ASAP7_75t_SL       8.9       0.968     0.089
``u_readout/clockgate$_193``                                     ICGx8DC_ASAP7_75t_SL     8.9       0.968     0.089
``u_readout/clockgate$_194``                                     ICGx4_ASAP7_75t_SL       8.9       0.968     0.089
``u_readout/clockgate$_195``                                     ICGx3_ASAP7_75t_L        4.5       0.484     0.045
===============================================================  =======================  ========  ========  ========

Macros: the duty of each enable in %, each clock pin's rate against ``clk`` (clocks a cycle),
and the macro's power from Liberty and from the limits' analysis figure in mW.

===================================================  ==================  ========================  ======================  =======  ========
macro                                                cell                enable duty               clocks a cycle          Liberty  analysis
===================================================  ==================  ========================  ======================  =======  ========
``u_buffer/g_macro[0].u_ram/u_macro``                fakeram_256x128     ce_in 27.1                clk 0.271               1.37     4.00
``u_buffer/g_macro[1].u_ram/u_macro``                fakeram_256x128     ce_in 23.8                clk 0.238               1.19     4.00
``u_buffer/g_macro[2].u_ram/u_macro``                fakeram_256x128     ce_in 11.9                clk 0.119               0.66     4.00
``u_buffer/g_macro[3].u_ram/u_macro``                fakeram_256x128     ce_in 11.9                clk 0.119               0.66     4.00
``u_lane[0].u_unit/u_store/u_low/u_macro``           fakeregfile_128x64  ren_in 31.2, wen_in 31.2  rclk 0.312, wclk 0.312  2.66     2.00
``u_lane[0].u_unit/u_store/u_upper_first/u_macro``   fakeregfile_64x64   ren_in 15.6, wen_in 15.6  rclk 0.156, wclk 0.156  1.39     2.00
``u_lane[0].u_unit/u_store/u_upper_second/u_macro``  fakeregfile_64x64   ren_in 15.6, wen_in 15.6  rclk 0.156, wclk 0.156  1.40     2.00
===================================================  ==================  ========================  ======================  =======  ========

The macros' clock pins together are clocked 2.00 times a ``clk`` cycle.
