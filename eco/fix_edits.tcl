# Released edits of the fixed base, kept as written by flow/eco_plan.py
# at fe359fd in the release-1.1 build; applied as they are by flow/eco_change.tcl
# Edits of the functional ECO, written by flow/eco_plan.py
eco_cell {u_back.u_monitor.capture_first_q$_SDFF_PP0_} SDFHx1_ASAP7_75t_R 176.256 46.710
eco_cell {u_back.u_monitor.error_first_q$_SDFF_PP0_} SDFHx1_ASAP7_75t_R 175.770 45.630
eco_cell {u_back.u_monitor.square_first_q$_SDFF_PP0_} SDFHx1_ASAP7_75t_L 175.392 44.280
eco_cell {eco_output_1} INVx1_ASAP7_75t_R 175.392 44.280
eco_cell {eco_gate_2} AND2x2_ASAP7_75t_R 175.392 44.280
eco_cell {eco_copy_3} NOR2x1_ASAP7_75t_R 176.472 46.170
eco_cell {eco_copy_4} NOR2x1_ASAP7_75t_R 176.472 45.090
eco_cell {eco_gate_5} AND2x2_ASAP7_75t_R 175.392 44.280
eco_cell {eco_split_6} INVx3_ASAP7_75t_L 176.742 42.390
eco_cell {eco_split_7} INVx1_ASAP7_75t_R 174.096 41.580
eco_net {eco_net_copy_6}
eco_net {eco_net_copy_7}
eco_net {eco_net_gate_5}
eco_net {eco_net_gate_8}
eco_net {eco_net_output_4}
eco_net {eco_net_q_1}
eco_net {eco_net_q_2}
eco_net {eco_net_q_3}
eco_net {eco_net_split_10}
eco_net {eco_net_split_9}
eco_connect {u_back.u_monitor.capture_first_q$_SDFF_PP0_} {CLK} {clknet_leaf_47_clk_det_tap}
eco_connect {u_back.u_monitor.capture_first_q$_SDFF_PP0_} {SE} {net333}
eco_connect {u_back.u_monitor.capture_first_q$_SDFF_PP0_} {QN} {eco_net_q_1}
eco_connect {u_back.u_monitor.capture_first_q$_SDFF_PP0_} {SI} {_005991_}
eco_connect {u_back.u_monitor.capture_valid_q$_SDFF_PP0_} {SI} {eco_net_q_1}
eco_connect {u_back.u_monitor.error_first_q$_SDFF_PP0_} {CLK} {clknet_leaf_45_clk_det_tap}
eco_connect {u_back.u_monitor.error_first_q$_SDFF_PP0_} {SE} {net333}
eco_connect {u_back.u_monitor.error_first_q$_SDFF_PP0_} {QN} {eco_net_q_2}
eco_connect {u_back.u_monitor.error_first_q$_SDFF_PP0_} {SI} {_005969_}
eco_connect {u_back.u_monitor.error_valid_q$_SDFF_PP0_} {SI} {eco_net_q_2}
eco_connect {u_back.u_monitor.square_first_q$_SDFF_PP0_} {CLK} {clknet_leaf_45_clk_det_tap}
eco_connect {u_back.u_monitor.square_first_q$_SDFF_PP0_} {SE} {net4787}
eco_connect {u_back.u_monitor.square_first_q$_SDFF_PP0_} {QN} {eco_net_q_3}
eco_connect {u_back.u_monitor.square_first_q$_SDFF_PP0_} {SI} {_006772_}
eco_connect {u_back.u_monitor.square_valid_q$_SDFF_PP0_} {SI} {eco_net_q_3}
eco_connect {eco_output_1} {A} {_041167_}
eco_connect {eco_output_1} {Y} {eco_net_output_4}
eco_connect {eco_gate_2} {A} {_041347_}
eco_connect {eco_gate_2} {B} {eco_net_output_4}
eco_connect {eco_gate_2} {Y} {eco_net_gate_5}
eco_connect {u_back.u_monitor.capture_first_q$_SDFF_PP0_} {D} {eco_net_gate_5}
eco_connect {eco_copy_3} {A} {eco_net_q_1}
eco_connect {eco_copy_3} {B} {net2382}
eco_connect {eco_copy_3} {Y} {eco_net_copy_6}
eco_connect {u_back.u_monitor.error_first_q$_SDFF_PP0_} {D} {eco_net_copy_6}
eco_connect {eco_copy_4} {A} {eco_net_q_2}
eco_connect {eco_copy_4} {B} {net2382}
eco_connect {eco_copy_4} {Y} {eco_net_copy_7}
eco_connect {u_back.u_monitor.square_first_q$_SDFF_PP0_} {D} {eco_net_copy_7}
eco_connect {eco_gate_5} {A} {_006752_}
eco_connect {eco_gate_5} {B} {eco_net_q_3}
eco_connect {eco_gate_5} {Y} {eco_net_gate_8}
eco_connect {eco_split_6} {A} {eco_net_gate_8}
eco_connect {eco_split_6} {Y} {eco_net_split_9}
eco_connect {_078536_} {B} {eco_net_split_9}
eco_connect {eco_split_7} {A} {eco_net_split_9}
eco_connect {eco_split_7} {Y} {eco_net_split_10}
eco_connect {_078683_} {A2} {eco_net_split_10}
eco_connect {_078681_} {B} {eco_net_split_10}
eco_connect {_078765_} {A1} {eco_net_split_9}
eco_connect {_078764_} {A} {eco_net_split_9}
eco_connect {_078735_} {B} {eco_net_split_9}
eco_connect {_078693_} {A} {eco_net_split_9}
eco_connect {_078690_} {A} {eco_net_split_9}
eco_connect {_078675_} {A} {eco_net_split_9}
eco_connect {_078663_} {B} {eco_net_split_9}
eco_connect {_078658_} {A} {eco_net_split_9}
eco_connect {_078649_} {B} {eco_net_split_9}
eco_connect {_078643_} {A} {eco_net_split_9}
eco_connect {_078641_} {B} {eco_net_split_9}
eco_connect {_078637_} {A} {eco_net_split_9}
eco_connect {_078629_} {A} {eco_net_split_9}
eco_connect {_078618_} {B} {eco_net_split_9}
eco_connect {_078617_} {A} {eco_net_split_9}
eco_connect {_078612_} {A} {eco_net_split_9}
eco_connect {_078603_} {A} {eco_net_split_9}
eco_connect {_078601_} {B} {eco_net_split_9}
eco_connect {_078592_} {A} {eco_net_split_9}
eco_connect {_078555_} {A} {eco_net_split_9}
eco_connect {_078552_} {A} {eco_net_split_9}
eco_connect {_078551_} {A} {eco_net_split_9}
eco_connect {_078550_} {A} {eco_net_split_9}
eco_connect {_078548_} {A} {eco_net_split_9}
eco_connect {_078547_} {A} {eco_net_split_9}
eco_connect {_078546_} {A} {eco_net_split_9}
eco_connect {_078545_} {A} {eco_net_split_9}
eco_connect {_078544_} {A} {eco_net_split_9}
eco_connect {_078543_} {A} {eco_net_split_9}
eco_connect {_078542_} {A} {eco_net_split_9}
