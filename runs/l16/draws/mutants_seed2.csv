number,draw,verdict,run,change
0,all,caught,test=nco,"rtl/acq_code.sv:67: u_sequencer.code_start_next[31] stuck at 0 in '{1'b0, chip} >= 13'(back)', in the logic of u_code.serial_position (Yosys's $ge, pin A, bit 11 of 12)"
1,all,caught,test=nco,"rtl/acq_coherent.sv:62: u_coherent.read_address[4] inverted (Yosys's $mux, pin Y, bit 4 of 5)"
2,all,caught,test=fe_real,"rtl/acq_capture.sv:84: u_capture.count[14] inverted in '!count[14]', in the logic of u_capture.u_fifo.pop"
3,all,caught,test=axi,"rtl/acq_fe_fifo.sv:60: the value after 'acknowledge <= 1'b0;' inverted, in the logic of u_capture.u_fifo.acknowledge"
4,all,caught,test=nco,"rtl/acq_lane.sv:48: g_lane[0].u_lane.nco1_i[2] stuck at 1 in 'use_nco1 ? nco1_i : nco0_i', in the logic of g_lane[1].u_lane.sample_i (Yosys's $mux, pin B, bit 2 of 4)"
5,all,caught,test=axi,"rtl/acq_regs.sv:250: u_regs.access_address[4] stuck at 1 in 'REG_DWELL_MODE: begin', in the logic of u_regs.cfg_dual (Yosys's $eq, pin A, bit 2 of 5)"
6,all,caught,test=nco,"rtl/acq_sequencer.sv:234: bit 0 of a constant inverted in 'state == CLEAR', in the logic of u_sequencer.dump_slot"
7,all,caught,test=nco,rtl/acq_replay.sv:128: u_replay.fetched stuck at 0
8,all,caught,test=secded,"rtl/acq_pkg.sv:96: 'inject[16] && (inject[5:0] == 6'(position))' stuck at 0, in the logic of u_capture.cap_wr_data"
9,all,caught,test=nco,"rtl/acq_nco.sv:77: u_nco0.wiped_q[1] inverted (Yosys's $dff, pin Q, bit 1 of 4)"
10,all,caught,test=axi,"rtl/acq_peaks.sv:236: u_noncoherent.dwell_complete inverted in 'if (dwell_complete) begin', in the logic of u_peaks.res_valid"
11,all,caught,test=nco,"rtl/acq_noncoherent.sv:161: u_noncoherent.abs_lane[3] stuck at 1 (Yosys's $dff, pin Q, bit 3 of 5)"
12,all,caught,test=nco,"rtl/acq_dump.sv:93: 'dmp_lane[1:0] == 2'(k)' stuck at 1 in 'own_load && (dmp_lane[1:0] == 2'(k))', in the logic of u_dump.g_group[2].lane_hit"
13,all,caught,test=nco,"rtl/acq_combiner.sv:165: u_combiner.pair_sum_i[5] stuck at 0 in 'pair_sum_i[2*k] + pair_sum_i[2*k+1]', in the logic of u_combiner.quad_sum_i (Yosys's $add, pin B, bit 5 of 12)"
14,all,caught,test=nco,rtl/acq_clock_gate.sv:12: g_lane[10].u_lane.g_sum[8].u_gate.enable stuck at 0 at pin ENA of g_lane[10].u_lane.g_sum[8].u_gate.u_cell
15,all,survived,,rtl/acq_rf_32x46.sv:16: u_coherent.add_valid stuck at 1 at pin wen_in of u_coherent.g_memory[1].u_memory.u_macro
16,all,caught,test=fe_real,rtl/acq_sync.sv:14: u_capture.u_fifo.g_write_sync[3].u_sync.stage1 inverted
17,all,caught,test=reset,rtl/acq_reset_sync.sv:19: u_reset_sync_cfg.rst stuck at 0
18,all,caught,test=axi,rtl/acq_sram_2048x39.sv:14: u_replay.g_snap[1].u_sram.wdata[25] stuck at 1 at pin wd_in of u_replay.g_snap[1].u_sram.u_macro
19,all,caught,test=secded,rtl/acq_sram_256x64.sv:14: u_code.g_rep[0].u_sram.we stuck at 0 at pin we_in of u_code.g_rep[0].u_sram.u_macro
20,all,caught,test=nco,rtl/acq_sram_256x128.sv:14: g_lane[0].u_lane.g_sum[0].u_gate.clk stuck at 0 at pin clk of u_noncoherent.g_memory[1].u_memory.u_macro
21,all,caught,test=nco,"rtl/acq_code.sv:155: u_code.fraction_sum[20] stuck at 0 in 'if (sample_in) begin', in the logic of u_code.pending_advance"
22,all,caught,test=nco,"rtl/acq_code.sv:535: u_code.g_lane[15].g_trail.part[2] inverted in 'merged | part[p]', in the logic of u_code.g_lane[15].g_trail.merged (Yosys's $or, pin B, bit 2 of 4)"
23,all,caught,test=coherent,"rtl/acq_sequencer.sv:193: u_sequencer.shadow_doppler_step[21] stuck at 1 in 'shadow_dual ? {shadow_doppler_step[30:0], 1'b0} : shadow_doppler_step', in the logic of u_sequencer.doppler_stride (Yosys's $mux, pin A, bit 21 of 32)"
24,all,caught,test=nco,"bit 1 of a constant inverted in 'memwr_v2', in the logic of u_combiner.quad_sum_q (Yosys's $memwr_v2, pin ADDR, bit 1 of 2)"
25,all,caught,test=nco,"rtl/acq_lane.sv:110: 'group == 4'(g)' stuck at 0, in the logic of g_lane[13].u_lane.g_sum[6].u_gate.enable"
26,all,caught,test=nco,"rtl/acq_pkg.sv:122: u_replay.nibble[0] inverted in 'code[0] ? -3'sd3 : -3'sd1', in the logic of u_replay.smp_q"
27,all,caught,test=axi,rtl/acq_replay.sv:61: u_replay.fetch inverted
28,all,caught,test=capture,rtl/acq_regs.sv:692: u_regs.overrun_previous stuck at 0
29,all,caught,test=secded,"rtl/acq_code.sv:434: u_code.fill_window[38] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 4)"
90,control,caught,test=nco,"rtl/acq_code.sv:482: 'offset_active && (offset_index == 5'(lane))' inverted, in the logic of u_code.g_lane[13].g_trail.chips"
91,control,caught,test=nco,"rtl/acq_dump.sv:166: the value after 'comb_valid <= 1'b0;' stuck at 1, in the logic of u_dump.comb_valid"
92,control,caught,test=axi,rtl/acq_regs.sv:443: u_regs.access_strobe_full stuck at 1
93,control,caught,test=fe_real,"rtl/acq_capture.sv:152: 'state == FLUSH' inverted, in the logic of u_capture.cap_wr_addr"
94,control,survived,,"rtl/acq_peaks.sv:98: the value after 'entry_valid[p][k] <= 1'b0;' inverted, in the logic of u_peaks.entry_valid"
95,control,caught,test=nco,rtl/acq_sequencer.sv:121: u_sequencer.last_stall inverted
96,control,caught,test=nco,"rtl/acq_sequencer.sv:149: bit 3 of a constant inverted in 'last_stall ? 8'd0 : count + 8'd1', in the logic of u_sequencer.count (Yosys's $mux, pin B, bit 3 of 8)"
97,control,caught,test=dwell2,"rtl/acq_sequencer.sv:74: u_regs.dwell_start stuck at 1 as the condition of 'if (dwell_start) begin', in the logic of u_sequencer.shadow_coh_log2"
98,control,caught,test=axi,"rtl/acq_replay.sv:98: u_capture.cap_wr inverted in 'cap_wr && (cap_wr_bank == 1'(bank))', in the logic of u_replay.g_snap[0].capture_hit"
99,control,caught,test=axi,"rtl/acq_regs.sv:547: 'cfg_code_length <= 13'd4096' inverted in 'config_valid <= (cfg_passes != 7'd0) & (cfg_passes <= PASSES_MAX)', in the logic of u_regs.config_valid"
100,control,survived,,"rtl/acq_capture.sv:114: bit 0 of 'quiet_cycles + 2'd1' stuck at 1 in 'end else if (quiet_cycles == 2'd3) begin', in the logic of u_capture.quiet_cycles (Yosys's $mux, pin A, bit 0 of 2)"
101,control,caught,test=nco,"rtl/acq_coherent.sv:159: u_combiner.result_tag[5] inverted in 'add_q[p] <= old_q + WIDTH'(segment_q)', in the logic of u_coherent.add_q"
102,control,caught,test=axi,"rtl/acq_capture.sv:112: the case match for 'if (!quiet) begin' inverted, in the logic of u_capture.state"
103,control,caught,test=nco,"rtl/acq_coherent.sv:182: u_coherent.add_valid stuck at 0 as the condition of 'if (add_valid) begin', in the logic of u_coherent.block_end"
104,control,hung,test=axi,"rtl/acq_regs.sv:654: u_regs.answer_toggle inverted in '~answer_toggle', in the logic of u_regs.answer_toggle"
105,control,caught,test=nco,rtl/acq_lane.sv:71: g_lane[2].u_lane.clear inverted
106,control,caught,test=nco,"rtl/acq_peaks.sv:107: u_peaks.g_list[3].take_above[1] stuck at 1 in 'if (take_offer[k]) begin', in the logic of u_peaks.entry_cell"
107,control,caught,test=nco,"rtl/acq_peaks.sv:97: g_lane[0].u_lane.rst inverted in 'rst || dwell_start', in the logic of u_peaks.entry_valid"
108,control,caught,test=fe_real,"rtl/acq_fe_fifo.sv:156: u_capture.u_fifo.read_binary[3] inverted in 'end else if (pop && !empty) begin', in the logic of u_capture.u_fifo.read_binary (Yosys's $mux, pin A, bit 3 of 4)"
109,control,caught,test=secded,"rtl/acq_pkg.sv:84: 'syndrome > 6'd38' inverted, in the logic of u_replay.decoded"
