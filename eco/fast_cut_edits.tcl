# Cut fix of the 1.0 GHz grade, written by flow/eco_plan.py --changes cut on its routed
# database (make fast-cut-plan); applied as they are by flow/eco_change.tcl
eco_cell {cut_gate_1} NOR3x2_ASAP7_75t_R 148.662 52.380
eco_cell {cut_gate_2} INVx1_ASAP7_75t_R 148.662 52.380
eco_cell {u_input.cut_dropped_q$_SDFF_PP0_} SDFHx1_ASAP7_75t_R 152.712 44.010
eco_cell {cut_gate_3} INVx1_ASAP7_75t_R 148.662 52.380
eco_cell {cut_gate_4} NAND3x1_ASAP7_75t_R 148.662 52.380
eco_cell {cut_gate_5} INVx1_ASAP7_75t_R 148.662 52.380
eco_cell {cut_gate_6} NAND3x2_ASAP7_75t_R 164.862 55.485
eco_cell {cut_gate_7} AND2x2_ASAP7_75t_R 176.904 58.725
eco_cell {cut_gate_8} AND2x2_ASAP7_75t_R 181.062 58.590
eco_cell {cut_gate_9} OR2x2_ASAP7_75t_R 148.662 52.380
eco_cell {cut_gate_10} OR2x2_ASAP7_75t_R 148.662 52.380
eco_cell {cut_split_11} INVx1_ASAP7_75t_R 172.044 58.050
eco_cell {cut_split_12} OA211x2_ASAP7_75t_SL 161.946 49.140
eco_cell {cut_split_13} AND3x1_ASAP7_75t_L 172.746 58.590
eco_cell {cut_split_14} BUFx3_ASAP7_75t_SL 172.962 58.860
eco_cell {cut_copy_15} NOR2x1_ASAP7_75t_R 147.852 46.170
eco_cell {cut_copy_16} AO21x1_ASAP7_75t_R 147.528 46.170
eco_cell {cut_gate_17} AND2x2_ASAP7_75t_R 148.662 52.380
eco_cell {cut_split_18} INVx1_ASAP7_75t_R 153.792 44.820
eco_cell {cut_split_19} AO32x1_ASAP7_75t_R 151.254 45.360
eco_cell {cut_split_20} INVx1_ASAP7_75t_R 150.174 46.170
eco_cell {cut_split_21} INVx1_ASAP7_75t_R 151.578 44.820
eco_cell {cut_split_22} AO21x2_ASAP7_75t_L 151.200 44.820
eco_cell {cut_split_23} AO21x2_ASAP7_75t_R 166.374 32.130
eco_cell {cut_split_24} OR3x1_ASAP7_75t_R 167.400 31.050
eco_cell {cut_split_25} INVx2_ASAP7_75t_SL 167.130 31.050
eco_cell {cut_split_26} AND2x2_ASAP7_75t_R 164.754 45.900
eco_cell {cut_split_27} INVx3_ASAP7_75t_R 167.022 47.520
eco_cell {cut_split_28} OR2x2_ASAP7_75t_R 165.240 47.520
eco_cell {cut_gate_29} AND3x1_ASAP7_75t_R 148.662 52.380
eco_net {cut_net_copy_16}
eco_net {cut_net_copy_17}
eco_net {cut_net_gate_1}
eco_net {cut_net_gate_10}
eco_net {cut_net_gate_11}
eco_net {cut_net_gate_18}
eco_net {cut_net_gate_2}
eco_net {cut_net_gate_30}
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
eco_net {cut_net_split_15}
eco_net {cut_net_split_19}
eco_net {cut_net_split_20}
eco_net {cut_net_split_21}
eco_net {cut_net_split_22}
eco_net {cut_net_split_23}
eco_net {cut_net_split_24}
eco_net {cut_net_split_25}
eco_net {cut_net_split_26}
eco_net {cut_net_split_27}
eco_net {cut_net_split_28}
eco_net {cut_net_split_29}
eco_connect {cut_gate_1} {A} {_006691_}
eco_connect {cut_gate_1} {B} {_000965_}
eco_connect {cut_gate_1} {C} {_006749_}
eco_connect {cut_gate_1} {Y} {cut_net_gate_1}
eco_connect {cut_gate_2} {A} {cut_net_gate_1}
eco_connect {cut_gate_2} {Y} {cut_net_gate_2}
eco_connect {u_input.cut_dropped_q$_SDFF_PP0_} {CLK} {clknet_leaf_51_clk_det_tap}
eco_connect {u_input.cut_dropped_q$_SDFF_PP0_} {SE} {net378}
eco_connect {u_input.cut_dropped_q$_SDFF_PP0_} {QN} {cut_net_q_3}
eco_connect {u_input.cut_dropped_q$_SDFF_PP0_} {SI} {_006066_}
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
eco_connect {cut_gate_7} {A} {net4563}
eco_connect {cut_gate_7} {B} {cut_net_gate_7}
eco_connect {cut_gate_7} {Y} {cut_net_gate_8}
eco_connect {hold7232} {A} {cut_net_gate_8}
eco_connect {cut_gate_8} {A} {net4606}
eco_connect {cut_gate_8} {B} {cut_net_gate_7}
eco_connect {cut_gate_8} {Y} {cut_net_gate_9}
eco_connect {output4606} {A} {cut_net_gate_9}
eco_connect {cut_gate_9} {A} {_006694_}
eco_connect {cut_gate_9} {B} {cut_net_gate_6}
eco_connect {cut_gate_9} {Y} {cut_net_gate_10}
eco_connect {_073679_} {B} {cut_net_gate_10}
eco_connect {_073639_} {B2} {cut_net_gate_10}
eco_connect {_067761_} {A3} {cut_net_gate_10}
eco_connect {remap4856} {A1} {cut_net_gate_10}
eco_connect {remap6465} {A1} {cut_net_gate_10}
eco_connect {remap6546} {A1} {cut_net_gate_10}
eco_connect {cut_gate_10} {A} {_006728_}
eco_connect {cut_gate_10} {B} {cut_net_gate_6}
eco_connect {cut_gate_10} {Y} {cut_net_gate_11}
eco_connect {cut_split_11} {A} {cut_net_gate_11}
eco_connect {cut_split_11} {Y} {cut_net_split_12}
eco_connect {_073795_} {A2} {cut_net_split_12}
eco_connect {cut_split_12} {A1} {_016385_}
eco_connect {cut_split_12} {A2} {_016386_}
eco_connect {cut_split_12} {B} {net2429}
eco_connect {cut_split_12} {C} {cut_net_gate_11}
eco_connect {cut_split_12} {Y} {cut_net_split_13}
eco_connect {cut_split_13} {A} {_033011_}
eco_connect {cut_split_13} {B} {cut_net_split_13}
eco_connect {cut_split_13} {C} {net6218}
eco_connect {cut_split_13} {Y} {cut_net_split_14}
eco_connect {cut_split_14} {A} {cut_net_split_14}
eco_connect {cut_split_14} {Y} {cut_net_split_15}
eco_connect {_073795_} {B1} {cut_net_split_15}
eco_connect {_073795_} {B2} {cut_net_split_15}
eco_connect {cut_copy_15} {A} {_006762_}
eco_connect {cut_copy_15} {B} {net2448}
eco_connect {cut_copy_15} {Y} {cut_net_copy_16}
eco_connect {cut_copy_16} {A1} {cut_net_copy_16}
eco_connect {cut_copy_16} {A2} {_026260_}
eco_connect {cut_copy_16} {B} {_032933_}
eco_connect {cut_copy_16} {Y} {cut_net_copy_17}
eco_connect {u_input.stp_restart_q$_SDFF_PP0_} {D} {cut_net_copy_17}
eco_connect {cut_gate_17} {A} {_006695_}
eco_connect {cut_gate_17} {B} {cut_net_gate_2}
eco_connect {cut_gate_17} {Y} {cut_net_gate_18}
eco_connect {cut_split_18} {A} {cut_net_gate_18}
eco_connect {cut_split_18} {Y} {cut_net_split_19}
eco_connect {cut_split_19} {A1} {cut_net_split_19}
eco_connect {cut_split_19} {A2} {net1409}
eco_connect {cut_split_19} {A3} {cut_net_gate_10}
eco_connect {cut_split_19} {B1} {cut_net_split_19}
eco_connect {cut_split_19} {B2} {_026259_}
eco_connect {cut_split_19} {Y} {cut_net_split_20}
eco_connect {_073657_} {B} {cut_net_split_20}
eco_connect {_073653_} {A} {cut_net_split_20}
eco_connect {cut_split_20} {A} {cut_net_split_20}
eco_connect {cut_split_20} {Y} {cut_net_split_21}
eco_connect {_073610_} {C} {cut_net_split_21}
eco_connect {_073582_} {B} {cut_net_split_21}
eco_connect {cut_copy_16} {A2} {cut_net_split_20}
eco_connect {cut_split_21} {A} {cut_net_split_19}
eco_connect {cut_split_21} {Y} {cut_net_split_22}
eco_connect {cut_split_22} {A1} {cut_net_split_22}
eco_connect {cut_split_22} {A2} {net5808}
eco_connect {cut_split_22} {B} {_024148_}
eco_connect {cut_split_22} {Y} {cut_net_split_23}
eco_connect {rebuffer1674} {A} {cut_net_split_23}
eco_connect {cut_split_23} {A1} {net4842}
eco_connect {cut_split_23} {A2} {net4841}
eco_connect {cut_split_23} {B} {cut_net_split_23}
eco_connect {cut_split_23} {Y} {cut_net_split_24}
eco_connect {rebuffer4196} {A} {cut_net_split_24}
eco_connect {_086966_} {B2} {cut_net_split_24}
eco_connect {_084996_} {A} {cut_net_split_24}
eco_connect {_084995_} {A2} {cut_net_split_24}
eco_connect {_084994_} {A2} {cut_net_split_24}
eco_connect {cut_split_24} {A} {_015584_}
eco_connect {cut_split_24} {B} {cut_net_split_24}
eco_connect {cut_split_24} {C} {_006700_}
eco_connect {cut_split_24} {Y} {cut_net_split_25}
eco_connect {cut_split_25} {A} {cut_net_split_25}
eco_connect {cut_split_25} {Y} {cut_net_split_26}
eco_connect {_084883_} {A2} {cut_net_split_26}
eco_connect {u_back.u_monitor.capture_valid_q$_SDFF_PP0_} {D} {cut_net_split_26}
eco_connect {cut_split_26} {A} {cut_net_split_26}
eco_connect {cut_split_26} {B} {_015734_}
eco_connect {cut_split_26} {Y} {cut_net_split_27}
eco_connect {_084917_} {CI} {cut_net_split_27}
eco_connect {_086962_} {A2} {cut_net_split_26}
eco_connect {_087061_} {A1} {cut_net_split_26}
eco_connect {_084886_} {A1} {cut_net_split_26}
eco_connect {cut_split_27} {A} {cut_net_split_26}
eco_connect {cut_split_27} {Y} {cut_net_split_28}
eco_connect {rebuffer1953} {A} {cut_net_split_28}
eco_connect {cut_split_28} {A} {cut_net_split_28}
eco_connect {cut_split_28} {B} {_015733_}
eco_connect {cut_split_28} {Y} {cut_net_split_29}
eco_connect {_084921_} {B} {cut_net_split_29}
eco_connect {_084919_} {A} {cut_net_split_29}
eco_connect {_084923_} {CI} {cut_net_split_28}
eco_connect {_086962_} {B3} {cut_net_split_28}
eco_connect {_086963_} {A3} {cut_net_split_28}
eco_connect {_086964_} {A3} {cut_net_split_28}
eco_connect {_086965_} {A} {cut_net_split_28}
eco_connect {_084882_} {A} {cut_net_split_28}
eco_connect {_084911_} {A} {cut_net_split_28}
eco_connect {remap6617} {B} {cut_net_split_23}
eco_connect {remap6702} {A} {cut_net_split_23}
eco_connect {cut_gate_29} {A} {cut_net_gate_1}
eco_connect {cut_gate_29} {B} {net1497}
eco_connect {cut_gate_29} {C} {_006682_}
eco_connect {cut_gate_29} {Y} {cut_net_gate_30}
eco_connect {u_input.cut_dropped_q$_SDFF_PP0_} {D} {cut_net_gate_30}
eco_remove {_073611_}
