# Cut fix of the compact derivative, written by flow/eco_plan.py --changes cut on its routed
# database (make compact-cut-plan); applied as they are by flow/eco_change.tcl
eco_cell {cut_gate_1} NOR3x2_ASAP7_75t_R 115.128 53.730
eco_cell {cut_gate_2} INVx1_ASAP7_75t_R 115.128 53.730
eco_cell {u_input.cut_dropped_q$_SDFF_PP0_} SDFHx1_ASAP7_75t_R 117.666 53.730
eco_cell {cut_gate_3} INVx1_ASAP7_75t_R 115.128 53.730
eco_cell {cut_gate_4} NAND3x1_ASAP7_75t_R 115.128 53.730
eco_cell {cut_gate_5} INVx1_ASAP7_75t_R 115.128 53.730
eco_cell {cut_gate_6} NAND3x2_ASAP7_75t_R 135.810 53.190
eco_cell {cut_gate_7} AND2x2_ASAP7_75t_R 154.530 52.740
eco_cell {cut_gate_8} AND2x2_ASAP7_75t_R 156.492 52.650
eco_cell {cut_gate_9} OR2x2_ASAP7_75t_R 115.128 53.730
eco_cell {cut_gate_10} OR2x2_ASAP7_75t_R 115.128 53.730
eco_cell {cut_split_11} OA211x2_ASAP7_75t_L 125.550 53.730
eco_cell {cut_split_12} AND3x1_ASAP7_75t_R 149.148 52.650
eco_cell {cut_split_13} INVx1_ASAP7_75t_R 148.986 52.650
eco_cell {cut_copy_14} NOR2x1_ASAP7_75t_R 116.964 52.920
eco_cell {cut_copy_15} AO21x1_ASAP7_75t_R 118.638 53.190
eco_cell {cut_gate_16} AND2x2_ASAP7_75t_R 115.128 53.730
eco_cell {cut_split_17} INVx1_ASAP7_75t_R 123.174 52.920
eco_cell {cut_split_18} AND2x2_ASAP7_75t_SL 122.904 53.460
eco_cell {cut_split_19} INVx2_ASAP7_75t_R 123.228 53.460
eco_cell {cut_split_20} OA21x2_ASAP7_75t_SL 122.472 52.920
eco_cell {cut_split_21} OR2x2_ASAP7_75t_SL 124.794 48.870
eco_cell {cut_split_22} OR2x2_ASAP7_75t_SL 126.468 33.750
eco_cell {cut_split_23} OR2x2_ASAP7_75t_SL 137.430 34.290
eco_cell {cut_split_24} AO32x1_ASAP7_75t_SL 149.310 39.690
eco_cell {cut_split_25} INVx2_ASAP7_75t_R 149.202 41.310
eco_cell {cut_split_26} AND2x2_ASAP7_75t_SL 148.176 49.950
eco_cell {cut_gate_27} AND3x1_ASAP7_75t_R 115.128 53.730
eco_net {cut_net_copy_15}
eco_net {cut_net_copy_16}
eco_net {cut_net_gate_1}
eco_net {cut_net_gate_10}
eco_net {cut_net_gate_11}
eco_net {cut_net_gate_17}
eco_net {cut_net_gate_2}
eco_net {cut_net_gate_28}
eco_net {cut_net_gate_4}
eco_net {cut_net_gate_5}
eco_net {cut_net_gate_6}
eco_net {cut_net_gate_7}
eco_net {cut_net_gate_8}
eco_net {cut_net_gate_9}
eco_net {cut_net_q_3}
eco_net {cut_net_split_12}
eco_net {cut_net_split_13}
eco_net {cut_net_split_14}
eco_net {cut_net_split_18}
eco_net {cut_net_split_19}
eco_net {cut_net_split_20}
eco_net {cut_net_split_21}
eco_net {cut_net_split_22}
eco_net {cut_net_split_23}
eco_net {cut_net_split_24}
eco_net {cut_net_split_25}
eco_net {cut_net_split_26}
eco_net {cut_net_split_27}
eco_connect {cut_gate_1} {A} {_006691_}
eco_connect {cut_gate_1} {B} {_000965_}
eco_connect {cut_gate_1} {C} {_006749_}
eco_connect {cut_gate_1} {Y} {cut_net_gate_1}
eco_connect {cut_gate_2} {A} {cut_net_gate_1}
eco_connect {cut_gate_2} {Y} {cut_net_gate_2}
eco_connect {u_input.cut_dropped_q$_SDFF_PP0_} {CLK} {clknet_leaf_19_clk_det_tap}
eco_connect {u_input.cut_dropped_q$_SDFF_PP0_} {SE} {net66}
eco_connect {u_input.cut_dropped_q$_SDFF_PP0_} {QN} {cut_net_q_3}
eco_connect {u_input.cut_dropped_q$_SDFF_PP0_} {SI} {_005784_}
eco_connect {u_input.in_sector_q$_SDFFE_PP0P_} {SI} {cut_net_q_3}
eco_connect {cut_gate_3} {A} {_006693_}
eco_connect {cut_gate_3} {Y} {cut_net_gate_4}
eco_connect {cut_gate_4} {A} {cut_net_gate_1}
eco_connect {cut_gate_4} {B} {cut_net_gate_4}
eco_connect {cut_gate_4} {C} {cut_net_q_3}
eco_connect {cut_gate_4} {Y} {cut_net_gate_5}
eco_connect {cut_gate_5} {A} {cut_net_gate_5}
eco_connect {cut_gate_5} {Y} {cut_net_gate_6}
eco_connect {cut_gate_6} {A} {cut_net_gate_1}
eco_connect {cut_gate_6} {B} {cut_net_gate_4}
eco_connect {cut_gate_6} {C} {cut_net_q_3}
eco_connect {cut_gate_6} {Y} {cut_net_gate_7}
eco_connect {cut_gate_7} {A} {net3021}
eco_connect {cut_gate_7} {B} {cut_net_gate_7}
eco_connect {cut_gate_7} {Y} {cut_net_gate_8}
eco_connect {_070928_} {B} {cut_net_gate_8}
eco_connect {_070899_} {A2} {cut_net_gate_8}
eco_connect {cut_gate_8} {A} {net3068}
eco_connect {cut_gate_8} {B} {cut_net_gate_7}
eco_connect {cut_gate_8} {Y} {cut_net_gate_9}
eco_connect {output3068} {A} {cut_net_gate_9}
eco_connect {cut_gate_9} {A} {_006694_}
eco_connect {cut_gate_9} {B} {cut_net_gate_6}
eco_connect {cut_gate_9} {Y} {cut_net_gate_10}
eco_connect {_070106_} {A} {cut_net_gate_10}
eco_connect {_061167_} {B1} {cut_net_gate_10}
eco_connect {cut_gate_10} {A} {_006728_}
eco_connect {cut_gate_10} {B} {cut_net_gate_6}
eco_connect {cut_gate_10} {Y} {cut_net_gate_11}
eco_connect {cut_split_11} {A1} {_010142_}
eco_connect {cut_split_11} {A2} {_010143_}
eco_connect {cut_split_11} {B} {net1747}
eco_connect {cut_split_11} {C} {cut_net_gate_11}
eco_connect {cut_split_11} {Y} {cut_net_split_12}
eco_connect {cut_split_12} {A} {_029290_}
eco_connect {cut_split_12} {B} {cut_net_gate_8}
eco_connect {cut_split_12} {C} {cut_net_split_12}
eco_connect {cut_split_12} {Y} {cut_net_split_13}
eco_connect {_070940_} {B1} {cut_net_split_13}
eco_connect {_070940_} {B2} {cut_net_split_13}
eco_connect {cut_split_13} {A} {cut_net_gate_11}
eco_connect {cut_split_13} {Y} {cut_net_split_14}
eco_connect {_070940_} {A1} {cut_net_split_14}
eco_connect {cut_copy_14} {A} {_006762_}
eco_connect {cut_copy_14} {B} {net2004}
eco_connect {cut_copy_14} {Y} {cut_net_copy_15}
eco_connect {cut_copy_15} {A1} {cut_net_copy_15}
eco_connect {cut_copy_15} {A2} {net3677}
eco_connect {cut_copy_15} {B} {_029272_}
eco_connect {cut_copy_15} {Y} {cut_net_copy_16}
eco_connect {u_input.stp_restart_q$_SDFF_PP0_} {D} {cut_net_copy_16}
eco_connect {cut_gate_16} {A} {_006695_}
eco_connect {cut_gate_16} {B} {cut_net_gate_2}
eco_connect {cut_gate_16} {Y} {cut_net_gate_17}
eco_connect {cut_split_17} {A} {cut_net_gate_17}
eco_connect {cut_split_17} {Y} {cut_net_split_18}
eco_connect {cut_split_18} {A} {_019396_}
eco_connect {cut_split_18} {B} {cut_net_split_18}
eco_connect {cut_split_18} {Y} {cut_net_split_19}
eco_connect {cut_split_19} {A} {cut_net_split_19}
eco_connect {cut_split_19} {Y} {cut_net_split_20}
eco_connect {_062061_} {B} {cut_net_split_20}
eco_connect {rebuffer4003} {A} {cut_net_split_20}
eco_connect {cut_split_20} {A1} {cut_net_split_20}
eco_connect {cut_split_20} {A2} {_019469_}
eco_connect {cut_split_20} {B} {_028932_}
eco_connect {cut_split_20} {Y} {cut_net_split_21}
eco_connect {cut_split_21} {A} {cut_net_split_21}
eco_connect {cut_split_21} {B} {net1730}
eco_connect {cut_split_21} {Y} {cut_net_split_22}
eco_connect {cut_split_22} {A} {cut_net_split_22}
eco_connect {cut_split_22} {B} {_014662_}
eco_connect {cut_split_22} {Y} {cut_net_split_23}
eco_connect {cut_split_23} {A} {cut_net_split_23}
eco_connect {cut_split_23} {B} {_006700_}
eco_connect {cut_split_23} {Y} {cut_net_split_24}
eco_connect {_076313_} {A} {cut_net_split_24}
eco_connect {cut_split_24} {A1} {_011876_}
eco_connect {cut_split_24} {A2} {_029391_}
eco_connect {cut_split_24} {A3} {_011873_}
eco_connect {cut_split_24} {B1} {cut_net_split_24}
eco_connect {cut_split_24} {B2} {cut_net_split_24}
eco_connect {cut_split_24} {Y} {cut_net_split_25}
eco_connect {cut_split_25} {A} {cut_net_split_25}
eco_connect {cut_split_25} {Y} {cut_net_split_26}
eco_connect {_083118_} {A2} {cut_net_split_26}
eco_connect {_076341_} {B} {cut_net_split_26}
eco_connect {_076323_} {B2} {cut_net_split_26}
eco_connect {_076322_} {B2} {cut_net_split_26}
eco_connect {_076321_} {A2} {cut_net_split_26}
eco_connect {u_back.u_monitor.capture_valid_q$_SDFF_PP0_} {D} {cut_net_split_26}
eco_connect {rebuffer1704} {A} {cut_net_split_26}
eco_connect {_076316_} {A} {cut_net_split_26}
eco_connect {cut_split_26} {A} {cut_net_split_26}
eco_connect {cut_split_26} {B} {_020121_}
eco_connect {cut_split_26} {Y} {cut_net_split_27}
eco_connect {_076332_} {A} {cut_net_split_27}
eco_connect {_076325_} {A} {cut_net_split_27}
eco_connect {rebuffer4050} {A} {cut_net_split_27}
eco_connect {rebuffer1623} {A} {cut_net_split_23}
eco_connect {_076116_} {A} {cut_net_split_23}
eco_connect {_070851_} {A} {cut_net_split_22}
eco_connect {_079723_} {A} {cut_net_split_22}
eco_connect {load_slew3916} {A} {cut_net_split_21}
eco_connect {cut_gate_27} {A} {cut_net_gate_1}
eco_connect {cut_gate_27} {B} {_028931_}
eco_connect {cut_gate_27} {C} {_006682_}
eco_connect {cut_gate_27} {Y} {cut_net_gate_28}
eco_connect {u_input.cut_dropped_q$_SDFF_PP0_} {D} {cut_net_gate_28}
eco_remove {_070093_}
