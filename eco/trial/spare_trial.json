{
 "nets": ["trial_metal_hold", "trial_metal_flop_q"],
 "cells": [
  {"name": "trial_hold_buffer", "function": "buf", "pins": {"A": "_007576_", "Y": "trial_metal_hold"}, "near": ["_050313_"]},
  {"name": "trial_moved_nor2", "function": "nor2", "pins": {"A": "_037610_", "B": "net3228", "Y": "_037612_"}, "near": ["_075985_"], "min_distance_um": 10},
  {"name": "trial_moved_flop", "function": "flop", "pins": {"D": "_046556_", "QN": "trial_metal_flop_q"}, "near": ["u_regs.cw_half_q[5]$_SDFFE_PP0P_"], "clock_like": "u_regs.cw_half_q[5]$_SDFFE_PP0P_", "max_distance_um": 16}
 ],
 "reconnect": [
  {"instance": "u_back.u_delay.g_ram[0].u_ram.u_macro", "pin": "wd_in[27]", "net": "trial_metal_hold"},
  {"instance": "_075985_", "pin": "A", "net": "tie_low"},
  {"instance": "_075985_", "pin": "B", "net": "tie_low"},
  {"instance": "_075985_", "pin": "Y", "net": null},
  {"instance": "u_regs.cw_half_q[5]$_SDFFE_PP0P_", "pin": "D", "net": "tie_low"},
  {"instance": "_087127_", "pin": "B2", "net": "trial_metal_flop_q"},
  {"instance": "_083805_", "pin": "A", "net": "trial_metal_flop_q"},
  {"instance": "_083754_", "pin": "C2", "net": "trial_metal_flop_q"},
  {"instance": "_050239_", "pin": "B1", "net": "trial_metal_flop_q"},
  {"instance": "_050239_", "pin": "A1", "net": "trial_metal_flop_q"}
 ]
}
