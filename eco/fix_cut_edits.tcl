# Cut fix of the fixed base, written by flow/eco_plan.py --changes cut --after
# eco/fix_edits.tcl (make fix-plan); applied after those edits by flow/eco_change.tcl
eco_cell {cut_gate_1} NOR3x2_ASAP7_75t_R 148.230 56.160
eco_cell {cut_gate_2} INVx1_ASAP7_75t_R 148.230 56.160
eco_cell {u_input.cut_dropped_q$_SDFF_PP0_} SDFHx1_ASAP7_75t_R 152.442 43.200
eco_cell {cut_gate_3} INVx1_ASAP7_75t_R 148.230 56.160
eco_cell {cut_gate_4} NAND3x1_ASAP7_75t_R 148.230 56.160
eco_cell {cut_gate_5} INVx1_ASAP7_75t_R 148.230 56.160
eco_cell {cut_gate_6} NAND3x2_ASAP7_75t_R 164.646 57.645
eco_cell {cut_gate_7} AND2x2_ASAP7_75t_R 180.900 59.130
eco_cell {cut_gate_8} AND2x2_ASAP7_75t_R 181.062 59.130
eco_cell {cut_gate_9} OR2x2_ASAP7_75t_R 148.230 56.160
eco_cell {cut_gate_10} OR2x2_ASAP7_75t_R 148.230 56.160
eco_cell {cut_split_11} INVx1_ASAP7_75t_R 173.070 58.590
eco_cell {cut_split_12} AND2x2_ASAP7_75t_R 173.448 59.130
eco_cell {cut_split_13} OA211x2_ASAP7_75t_L 154.818 46.170
eco_cell {cut_split_14} AND3x1_ASAP7_75t_L 173.772 59.130
eco_cell {cut_copy_15} BUFx2_ASAP7_75t_R 148.770 45.360
eco_cell {cut_copy_16} BUFx4_ASAP7_75t_R 149.040 45.360
eco_cell {cut_copy_17} NOR2x1_ASAP7_75t_R 149.418 45.360
eco_cell {cut_copy_18} AO21x1_ASAP7_75t_R 150.012 45.360
eco_cell {cut_gate_19} AND2x2_ASAP7_75t_R 148.230 56.160
eco_cell {cut_split_20} INVx1_ASAP7_75t_R 152.172 44.280
eco_cell {cut_split_21} AND2x2_ASAP7_75t_R 151.254 45.090
eco_cell {cut_split_22} INVx1_ASAP7_75t_R 150.714 45.360
eco_cell {cut_split_23} OA21x2_ASAP7_75t_R 151.794 44.280
eco_cell {cut_split_24} AND2x2_ASAP7_75t_SL 151.254 44.280
eco_cell {cut_split_25} OR2x2_ASAP7_75t_SL 151.200 39.420
eco_cell {cut_split_26} OR2x2_ASAP7_75t_SL 165.078 32.130
eco_cell {cut_split_27} OR2x2_ASAP7_75t_R 169.020 32.130
eco_cell {cut_split_28} OR2x2_ASAP7_75t_SL 171.234 32.400
eco_cell {cut_split_29} INVx1_ASAP7_75t_SL 173.070 50.220
eco_cell {cut_split_30} AND2x2_ASAP7_75t_SL 173.016 46.710
eco_cell {cut_split_31} INVx1_ASAP7_75t_SL 164.160 46.440
eco_cell {cut_gate_32} AND3x1_ASAP7_75t_R 148.230 56.160
eco_net {cut_net_copy_16}
eco_net {cut_net_copy_17}
eco_net {cut_net_copy_18}
eco_net {cut_net_copy_19}
eco_net {cut_net_gate_1}
eco_net {cut_net_gate_10}
eco_net {cut_net_gate_11}
eco_net {cut_net_gate_2}
eco_net {cut_net_gate_20}
eco_net {cut_net_gate_33}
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
eco_net {cut_net_split_21}
eco_net {cut_net_split_22}
eco_net {cut_net_split_23}
eco_net {cut_net_split_24}
eco_net {cut_net_split_25}
eco_net {cut_net_split_26}
eco_net {cut_net_split_27}
eco_net {cut_net_split_28}
eco_net {cut_net_split_29}
eco_net {cut_net_split_30}
eco_net {cut_net_split_31}
eco_net {cut_net_split_32}
eco_connect {cut_gate_1} {A} {_006691_}
eco_connect {cut_gate_1} {B} {_000965_}
eco_connect {cut_gate_1} {C} {_006749_}
eco_connect {cut_gate_1} {Y} {cut_net_gate_1}
eco_connect {cut_gate_2} {A} {cut_net_gate_1}
eco_connect {cut_gate_2} {Y} {cut_net_gate_2}
eco_connect {u_input.cut_dropped_q$_SDFF_PP0_} {CLK} {clknet_leaf_26_clk_det_tap}
eco_connect {u_input.cut_dropped_q$_SDFF_PP0_} {SE} {net325}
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
eco_connect {cut_gate_7} {A} {net6222}
eco_connect {cut_gate_7} {B} {cut_net_gate_7}
eco_connect {cut_gate_7} {Y} {cut_net_gate_8}
eco_connect {input3982} {A} {cut_net_gate_8}
eco_connect {cut_gate_8} {A} {net4026}
eco_connect {cut_gate_8} {B} {cut_net_gate_7}
eco_connect {cut_gate_8} {Y} {cut_net_gate_9}
eco_connect {output4026} {A} {cut_net_gate_9}
eco_connect {cut_gate_9} {A} {_006694_}
eco_connect {cut_gate_9} {B} {cut_net_gate_6}
eco_connect {cut_gate_9} {Y} {cut_net_gate_10}
eco_connect {_070944_} {B} {cut_net_gate_10}
eco_connect {remap4269} {B2} {cut_net_gate_10}
eco_connect {cut_gate_10} {A} {_006728_}
eco_connect {cut_gate_10} {B} {cut_net_gate_6}
eco_connect {cut_gate_10} {Y} {cut_net_gate_11}
eco_connect {cut_split_11} {A} {cut_net_gate_11}
eco_connect {cut_split_11} {Y} {cut_net_split_12}
eco_connect {cut_split_12} {A} {cut_net_split_12}
eco_connect {cut_split_12} {B} {net3053}
eco_connect {cut_split_12} {Y} {cut_net_split_13}
eco_connect {_079400_} {A1} {cut_net_split_13}
eco_connect {cut_split_13} {A1} {_031124_}
eco_connect {cut_split_13} {A2} {_031125_}
eco_connect {cut_split_13} {B} {net3674}
eco_connect {cut_split_13} {C} {cut_net_gate_11}
eco_connect {cut_split_13} {Y} {cut_net_split_14}
eco_connect {cut_split_14} {A} {net3982}
eco_connect {cut_split_14} {B} {cut_net_split_14}
eco_connect {cut_split_14} {C} {_031957_}
eco_connect {cut_split_14} {Y} {cut_net_split_15}
eco_connect {_079400_} {B} {cut_net_split_15}
eco_connect {cut_copy_15} {A} {_006761_}
eco_connect {cut_copy_15} {Y} {cut_net_copy_16}
eco_connect {cut_copy_16} {A} {cut_net_copy_16}
eco_connect {cut_copy_16} {Y} {cut_net_copy_17}
eco_connect {cut_copy_17} {A} {cut_net_copy_17}
eco_connect {cut_copy_17} {B} {net2152}
eco_connect {cut_copy_17} {Y} {cut_net_copy_18}
eco_connect {cut_copy_18} {A1} {cut_net_copy_18}
eco_connect {cut_copy_18} {A2} {_031800_}
eco_connect {cut_copy_18} {B} {_041382_}
eco_connect {cut_copy_18} {Y} {cut_net_copy_19}
eco_connect {u_input.stp_restart_q$_SDFF_PP0_} {D} {cut_net_copy_19}
eco_connect {cut_gate_19} {A} {_006695_}
eco_connect {cut_gate_19} {B} {cut_net_gate_2}
eco_connect {cut_gate_19} {Y} {cut_net_gate_20}
eco_connect {cut_split_20} {A} {cut_net_gate_20}
eco_connect {cut_split_20} {Y} {cut_net_split_21}
eco_connect {cut_split_21} {A} {cut_net_split_21}
eco_connect {cut_split_21} {B} {_031133_}
eco_connect {cut_split_21} {Y} {cut_net_split_22}
eco_connect {_079430_} {B} {cut_net_split_22}
eco_connect {_079404_} {A} {cut_net_split_22}
eco_connect {cut_split_22} {A} {cut_net_split_22}
eco_connect {cut_split_22} {Y} {cut_net_split_23}
eco_connect {_079403_} {C} {cut_net_split_23}
eco_connect {_070853_} {B} {cut_net_split_23}
eco_connect {cut_copy_18} {A2} {cut_net_split_22}
eco_connect {cut_split_23} {A1} {_006688_}
eco_connect {cut_split_23} {A2} {cut_net_gate_20}
eco_connect {cut_split_23} {B} {net2296}
eco_connect {cut_split_23} {Y} {cut_net_split_24}
eco_connect {cut_split_24} {A} {cut_net_split_24}
eco_connect {cut_split_24} {B} {_031134_}
eco_connect {cut_split_24} {Y} {cut_net_split_25}
eco_connect {cut_split_25} {A} {cut_net_split_25}
eco_connect {cut_split_25} {B} {net2386}
eco_connect {cut_split_25} {Y} {cut_net_split_26}
eco_connect {cut_split_26} {A} {cut_net_split_26}
eco_connect {cut_split_26} {B} {net4287}
eco_connect {cut_split_26} {Y} {cut_net_split_27}
eco_connect {cut_split_27} {A} {cut_net_split_27}
eco_connect {cut_split_27} {B} {_006700_}
eco_connect {cut_split_27} {Y} {cut_net_split_28}
eco_connect {cut_split_28} {A} {cut_net_split_28}
eco_connect {cut_split_28} {B} {_031404_}
eco_connect {cut_split_28} {Y} {cut_net_split_29}
eco_connect {_085690_} {B2} {cut_net_split_29}
eco_connect {_085688_} {B2} {cut_net_split_29}
eco_connect {_085686_} {A3} {cut_net_split_29}
eco_connect {cut_split_29} {A} {cut_net_split_29}
eco_connect {cut_split_29} {Y} {cut_net_split_30}
eco_connect {_087864_} {CI} {cut_net_split_30}
eco_connect {_085690_} {A2} {cut_net_split_30}
eco_connect {_085688_} {A2} {cut_net_split_30}
eco_connect {_085686_} {B1} {cut_net_split_30}
eco_connect {cut_split_30} {A} {cut_net_split_30}
eco_connect {cut_split_30} {B} {_041362_}
eco_connect {cut_split_30} {Y} {cut_net_split_31}
eco_connect {_087794_} {A} {cut_net_split_31}
eco_connect {_087790_} {CI} {cut_net_split_31}
eco_connect {cut_split_31} {A} {cut_net_split_31}
eco_connect {cut_split_31} {Y} {cut_net_split_32}
eco_connect {_087792_} {A} {cut_net_split_32}
eco_connect {_079659_} {B2} {cut_net_split_32}
eco_connect {u_back.u_monitor.capture_valid_q$_SDFF_PP0_} {D} {cut_net_split_30}
eco_connect {eco_gate_2} {A} {cut_net_split_30}
eco_connect {_070692_} {A} {cut_net_split_29}
eco_connect {_070468_} {A} {cut_net_split_29}
eco_connect {rebuffer3120} {A} {cut_net_split_28}
eco_connect {_079411_} {B2} {cut_net_split_28}
eco_connect {rebuffer1958} {A} {cut_net_split_27}
eco_connect {rebuffer3964} {A} {cut_net_split_27}
eco_connect {_081653_} {A} {cut_net_split_27}
eco_connect {_081642_} {A} {cut_net_split_27}
eco_connect {_081641_} {A2} {cut_net_split_27}
eco_connect {_081160_} {A1} {cut_net_split_27}
eco_connect {_081108_} {A1} {cut_net_split_27}
eco_connect {_080952_} {A1} {cut_net_split_27}
eco_connect {remap4422} {B} {cut_net_split_26}
eco_connect {rebuffer1796} {A} {cut_net_split_25}
eco_connect {remap4396} {B} {cut_net_split_25}
eco_connect {cut_gate_32} {A} {cut_net_gate_1}
eco_connect {cut_gate_32} {B} {net4739}
eco_connect {cut_gate_32} {C} {_006682_}
eco_connect {cut_gate_32} {Y} {cut_net_gate_33}
eco_connect {u_input.cut_dropped_q$_SDFF_PP0_} {D} {cut_net_gate_33}
eco_remove {_079434_}
