number,draw,verdict,run,change
0,all,caught,test=nco,"rtl/acq_replay.sv:176: bit 2 of the value after 'data_word <= decoded.data;' stuck at 1, in the logic of u_replay.data_word (Yosys's $mux, pin Y, bit 2 of 32)"
1,all,caught,test=nco,"rtl/acq_combiner.sv:111: u_combiner.sum_q[176] inverted in 'sum_q[2*h] + sum_q[2*h+1]', in the logic of u_combiner.pair_sum_q (Yosys's $add, pin B, bit 8 of 12)"
2,all,caught,test=fe_real,rtl/acq_fe_fifo.sv:147: u_capture.u_fifo.empty inverted
3,all,caught,test=nco,"rtl/acq_noncoherent.sv:70: 'sweep_word != 3'(WORDS)' stuck at 0, in the logic of u_noncoherent.coh_read"
4,all,survived,,"rtl/acq_code.sv:434: u_code.fill_window[23] stuck at 1 (Yosys's $dff, pin Q, bit 3 of 4)"
5,all,caught,test=secded,"rtl/acq_pkg.sv:80: '~word[index]' stuck at 1 in 'result.data[index] = ~word[index];', in the logic of u_replay.decoded"
6,all,hung,test=nco,"rtl/acq_regs.sv:635: 'request_new & (request_kind == KIND_NC_READ)' stuck at 0, in the logic of u_regs.nc_req"
7,all,caught,test=nco,"rtl/acq_dump.sv:129: u_dump.g_group[0].word[339] stuck at 0 (Yosys's $dff, pin Q, bit 339 of 384)"
8,all,caught,test=nco,"rtl/acq_sequencer.sv:186: u_sequencer.shadow_spacing[7] stuck at 0 in 'code_span <= shadow_dual ? 25'((shadow_spacing * LANES) >> 1)', in the logic of u_sequencer.code_span (Yosys's $mux, pin B, bit 7 of 22)"
9,all,caught,test=nco,"rtl/acq_peaks.sv:91: u_peaks.g_list[2].above_valid[2] inverted (Yosys's $memrd_v2, pin DATA, bit 3 of 4)"
10,all,caught,test=nco,"rtl/acq_coherent.sv:66: the value after 'read_pending <= 1'b0;' inverted, in the logic of u_coherent.read_pending"
11,all,caught,test=nco,"rtl/acq_lane.sv:82: g_lane[8].u_lane.hit[11] stuck at 0 in '{stored_q[g], stored_i[g]} & {(2*WIDTH){hit[g]}}', in the logic of g_lane[8].u_lane.part (Yosys's $and, pin B, bit 14 of 24)"
12,all,caught,test=dwell2,"rtl/acq_nco.sv:72: u_nco1.current[30] stuck at 0 in '3'd6: next_q = in_i + in_i;', in the logic of u_nco1.next_q (Yosys's $eq, pin A, bit 1 of 3)"
13,all,caught,test=nco,rtl/acq_sram_256x128.sv:14: g_lane[0].u_lane.g_sum[0].u_gate.clk stuck at 0 at pin clk of u_noncoherent.g_memory[0].u_memory.u_macro
14,all,caught,test=fe_real,"rtl/acq_capture.sv:114: u_capture.state[1] inverted in 'end else if (quiet_cycles == 2'd3) begin', in the logic of u_capture.state (Yosys's $mux, pin A, bit 1 of 2)"
15,all,hung,test=axi,rtl/acq_reset_sync.sv:14: u_reset_sync_cfg.stage0 stuck at 0
16,all,set aside,,rtl/acq_clock_gate.sv:12: g_lane[0].u_lane.g_sum[0].u_gate.test_enable stuck at 0 at pin SE of g_lane[6].u_lane.g_sum[4].u_gate.u_cell
17,all,caught,test=axi,rtl/acq_sram_2048x39.sv:14: g_lane[0].u_lane.g_sum[0].u_gate.clk stuck at 1 at pin clk of u_replay.g_snap[1].u_sram.u_macro
18,all,caught,test=secded,rtl/acq_sram_256x64.sv:14: u_code.g_rep[0].u_sram.we stuck at 1 at pin we_in of u_code.g_rep[0].u_sram.u_macro
19,all,caught,test=fe_real,rtl/acq_sync.sv:14: u_capture.u_fifo.u_run_sync.stage1 stuck at 0
20,all,caught,test=nco,rtl/acq_rf_32x46.sv:16: u_coherent.add_lane[3] inverted at pin waddr_in of u_coherent.g_memory[2].u_memory.u_macro
21,all,caught,test=secded,"rtl/acq_code.sv:496: '!lead_fraction[b] && carry[b]' inverted in '(fraction[b] && !lead_fraction[b]) || (fraction[b] && carry[b]) || (!lead_fraction[b] && carry[b])', in the logic of u_code.g_lane[6].g_trail.carry"
22,all,caught,test=nco,"rtl/acq_noncoherent.sv:306: bit 0 of a constant inverted in 'buffer[n][32*j + 16*q +: CELL] <= memory_rdata[n][32*j + 16*q +: CELL];', in the logic of u_noncoherent.buffer"
23,all,caught,test=nco,"rtl/acq_coherent.sv:158: u_coherent.g_add[3].segment_i[3] inverted in 'old_i + WIDTH'(segment_i)', in the logic of u_coherent.add_i (Yosys's $add, pin B, bit 3 of 12)"
24,all,caught,test=axi,"rtl/acq_regs.sv:356: the value after 'decode_code = RESP_SLVERR;' stuck at 1, in the logic of u_regs.decode_local"
25,all,caught,test=nco,"rtl/acq_noncoherent.sv:96: u_noncoherent.sweep_word[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 3)"
26,all,caught,test=nco,"rtl/acq_regs.sv:612: the value after 'if (unit_reset) begin' inverted, in the logic of u_regs.dwell_rep"
27,all,caught,test=secded,"rtl/acq_code.sv:67: bit 6 of '{1'b0, chip} - 13'(back)' stuck at 1, in the logic of u_code.split_upper (Yosys's $sub, pin Y, bit 6 of 12)"
28,all,caught,test=secded,"rtl/acq_code.sv:482: u_code.offset_sum[12] stuck at 1 in 'if (offset_active && (offset_index == 5'(lane))) begin', in the logic of u_code.g_lane[7].g_trail.fraction (Yosys's $mux, pin B, bit 12 of 20)"
29,all,caught,test=nco,"rtl/acq_sequencer.sv:127: bit 0 of the value after 'STALL: begin' inverted in 'end else if (dwell_start) begin', in the logic of u_sequencer.count (Yosys's $mux, pin A, bit 0 of 8)"
30,all,caught,test=nco,"rtl/acq_sequencer.sv:254: u_sequencer.state[0] inverted in 'state == STALL', in the logic of u_sequencer.dump_end (Yosys's $eq, pin A, bit 0 of 2)"
90,control,caught,test=axi,"rtl/acq_regs.sv:241: u_regs.register_write inverted as the condition of 'case (register_index)', in the logic of u_regs.cfg_code_steps"
91,control,caught,test=nco,"rtl/acq_sequencer.sv:124: u_sequencer.segment[1] inverted (Yosys's $dff, pin Q, bit 1 of 6)"
92,control,caught,test=nco,rtl/acq_coherent.sv:133: u_coherent.add_last stuck at 1
93,control,caught,test=reset,"rtl/acq_noncoherent.sv:79: u_reset_sync_core.stage1 stuck at 1 in 'sweep_active <= 1'b0;', in the logic of u_noncoherent.sweep_active"
94,control,caught,test=nco,rtl/acq_noncoherent.sv:319: u_noncoherent.offer_valid inverted
95,control,caught,test=secded,rtl/acq_replay.sv:99: u_replay.g_snap[0].test_hit stuck at 1
96,control,caught,test=axi,rtl/acq_regs.sv:495: u_regs.irq stuck at 1
97,control,caught,test=axi,"rtl/acq_regs.sv:552: 'cfg_lane_spacing <= LANE_SPACING_MAX' stuck at 0, in the logic of u_regs.config_valid"
98,control,caught,test=nco,rtl/acq_coherent.sv:133: u_coherent.add_final stuck at 0
99,control,caught,test=nco,"rtl/acq_noncoherent.sv:73: 'sweep_active && (sweep_word != 3'd0)' stuck at 0, in the logic of u_noncoherent.sweep_write"
100,control,caught,test=nco,rtl/acq_sequencer.sv:122: u_sequencer.last_pass stuck at 1
101,control,caught,test=axi,"rtl/acq_regs.sv:637: 'request_new && request_kind == KIND_DWELL_START' stuck at 1 in 'request_new && request_kind == KIND_DWELL_START && !refuse', in the logic of u_regs.dwell_count"
102,control,caught,test=fe_real,rtl/acq_replay.sv:98: u_replay.g_snap[0].capture_hit stuck at 0
103,control,caught,test=nco,"rtl/acq_code.sv:340: u_code.request inverted in 'request && (request_walker == 1'(walker))', in the logic of u_code.g_walker[1].requested"
104,control,hung,test=axi,"rtl/acq_regs.sv:609: 'request_kind == KIND_NC_READ' stuck at 1, in the logic of u_regs.response_arrived"
105,control,caught,test=nco,"rtl/acq_code.sv:362: 'step && crossing' stuck at 0, in the logic of u_code.current_ok"
106,control,survived,,"rtl/acq_regs.sv:612: bit 6 of the value after 'if (request_new && request_kind == KIND_DWELL_START && !refuse) begin' stuck at 0 in 'if (unit_reset) begin', in the logic of u_regs.dwell_count (Yosys's $mux, pin A, bit 6 of 8)"
107,control,caught,test=axi,"rtl/acq_regs.sv:591: the case match for 'refuse = 1'b0;' stuck at 1, in the logic of u_regs.refuse"
108,control,caught,test=nco,"rtl/acq_peaks.sv:109: u_peaks.g_list[1].keep[0] inverted in 'entry_cell[p][k] <= offer_cell', in the logic of u_peaks.entry_cell"
109,control,caught,test=nco,"rtl/acq_code.sv:482: 'offset_active && (offset_index == 5'(lane))' stuck at 1 as the condition of 'if (offset_active && (offset_index == 5'(lane))) begin', in the logic of u_code.g_lane[7].g_trail.chips"
