# Spare cells of the LP-7 and LP-11 fix, read by flow/metal_eco.tcl
#
# move INSTANCE PIN FROM TO   takes a pin of the base off net FROM and puts it on net TO
# spare SPARE PIN NET         takes a spare's pin off its tie, or an open output, onto NET
#
# A net that the base does not have is made. The names follow the RTL of the fix. An input that
# the list leaves out stays on its tie: the OAI21 used as a NAND2, the AOI21 used as a NAND2 or
# an inverter and the MUX2 input A1 of each ready gate are held low so. No net takes more than 8
# loads, so restart, the third marked flag and the flops' resets come from buffered copies or
# reset nets with room.

# Reader 0: groups 49 and 51
move  {u_deskew/u_reader0/read_pointer\[7\]$_DFFE_PN0P_} D u_deskew/u_reader0/_038_ {u_deskew/u_reader0/read_pointer_moved\[7\]}
move  {u_deskew/u_reader0/read_pointer\[8\]$_DFFE_PN0P_} D u_deskew/u_reader0/_058_ {u_deskew/u_reader0/read_pointer_moved\[8\]}
move  {u_deskew/u_reader0/address_issued\[7\]$_DFFE_PN0P_} D u_deskew/u_reader0/_046_ {u_deskew/u_reader0/address_issued_moved\[7\]}
move  {u_deskew/u_reader0/address_issued\[8\]$_DFFE_PN0P_} D u_deskew/u_reader0/_059_ {u_deskew/u_reader0/address_issued_moved\[8\]}
move  {u_deskew/u_reader0/prbs_error_event$_DFF_PN0_} D u_deskew/u_reader0/_020_ u_deskew/u_reader0/prbs_error_shown
spare spare_49_xnor2_0 A u_deskew/u_reader0/_038_
spare spare_49_xnor2_0 B u_deskew/u_reader0/pointer_shift_n
spare spare_49_nor2_1 A u_deskew/rewind
spare spare_49_nor2_1 B u_deskew/pointer_forward
spare spare_49_nor2_1 Y u_deskew/u_reader0/pointer_shift_n
spare spare_49_xnor2_0 Y {u_deskew/u_reader0/read_pointer_moved\[7\]}
spare spare_49_mux2_0 A0 u_deskew/rewind
spare spare_49_mux2_0 A1 u_deskew/pointer_forward
spare spare_49_mux2_0 S u_deskew/u_reader0/_038_
spare spare_49_mux2_0 X u_deskew/u_reader0/pointer_carry
spare spare_49_xor2_0 A u_deskew/u_reader0/_058_
spare spare_49_xor2_0 B u_deskew/u_reader0/pointer_carry
spare spare_49_xor2_0 X {u_deskew/u_reader0/read_pointer_moved\[8\]}
spare spare_49_nor2_0 A {u_deskew/u_reader0/read_pointer\[8\]}
spare spare_49_nor2_0 B {u_deskew/u_reader0/read_pointer\[7\]}
spare spare_49_nor2_0 Y u_deskew/u_reader0/pointer_low
spare spare_51_mux2_0 A0 u_deskew/u_reader0/pointer_low
spare spare_51_mux2_0 S {lane_tagged\[0\]}
spare spare_51_mux2_0 X u_deskew/u_reader0/rewind_ready_n
spare spare_49_nand2_0 A {u_deskew/marked\[0\]}
spare spare_49_nand2_0 B u_deskew/rewound_n
spare spare_49_nand2_0 Y u_deskew/u_reader0/error_shown
spare spare_49_o21ai_0 A1 u_deskew/u_reader0/error_shown
spare spare_49_o21ai_0 B1 u_deskew/u_reader0/_020_
spare spare_49_o21ai_0 Y u_deskew/u_reader0/prbs_error_shown_n
spare spare_49_inv_0 A u_deskew/u_reader0/prbs_error_shown_n
spare spare_49_inv_0 Y u_deskew/u_reader0/prbs_error_shown
spare spare_51_xor2_0 A u_deskew/u_reader0/_046_
spare spare_51_xor2_0 B u_deskew/restart_forward
spare spare_51_xor2_0 X {u_deskew/u_reader0/address_issued_moved\[7\]}
spare spare_51_nand2_0 A u_deskew/restart_forward
spare spare_51_nand2_0 B u_deskew/u_reader0/_046_
spare spare_51_nand2_0 Y u_deskew/u_reader0/address_carry_n
spare spare_51_xnor2_0 A u_deskew/u_reader0/_059_
spare spare_51_xnor2_0 B u_deskew/u_reader0/address_carry_n
spare spare_51_xnor2_0 Y {u_deskew/u_reader0/address_issued_moved\[8\]}

# Reader 1: groups 42 and 45
move  {u_deskew/u_reader1/read_pointer\[7\]$_DFFE_PN0P_} D u_deskew/u_reader1/_038_ {u_deskew/u_reader1/read_pointer_moved\[7\]}
move  {u_deskew/u_reader1/read_pointer\[8\]$_DFFE_PN0P_} D u_deskew/u_reader1/_058_ {u_deskew/u_reader1/read_pointer_moved\[8\]}
move  {u_deskew/u_reader1/address_issued\[7\]$_DFFE_PN0P_} D u_deskew/u_reader1/_046_ {u_deskew/u_reader1/address_issued_moved\[7\]}
move  {u_deskew/u_reader1/address_issued\[8\]$_DFFE_PN0P_} D u_deskew/u_reader1/_059_ {u_deskew/u_reader1/address_issued_moved\[8\]}
move  {u_deskew/u_reader1/prbs_error_event$_DFF_PN0_} D u_deskew/u_reader1/_020_ u_deskew/u_reader1/prbs_error_shown
spare spare_42_xnor2_0 A u_deskew/u_reader1/_038_
spare spare_42_xnor2_0 B u_deskew/u_reader1/pointer_shift_n
spare spare_42_nor2_1 A u_deskew/rewind
spare spare_42_nor2_1 B u_deskew/pointer_forward
spare spare_42_nor2_1 Y u_deskew/u_reader1/pointer_shift_n
spare spare_42_xnor2_0 Y {u_deskew/u_reader1/read_pointer_moved\[7\]}
spare spare_42_mux2_0 A0 u_deskew/rewind
spare spare_42_mux2_0 A1 u_deskew/pointer_forward
spare spare_42_mux2_0 S u_deskew/u_reader1/_038_
spare spare_42_mux2_0 X u_deskew/u_reader1/pointer_carry
spare spare_42_xor2_0 A u_deskew/u_reader1/_058_
spare spare_42_xor2_0 B u_deskew/u_reader1/pointer_carry
spare spare_42_xor2_0 X {u_deskew/u_reader1/read_pointer_moved\[8\]}
spare spare_45_nor2_0 A {u_deskew/u_reader1/read_pointer\[8\]}
spare spare_45_nor2_0 B {u_deskew/u_reader1/read_pointer\[7\]}
spare spare_45_nor2_0 Y u_deskew/u_reader1/pointer_low
spare spare_45_mux2_0 A0 u_deskew/u_reader1/pointer_low
spare spare_45_mux2_0 S {lane_tagged\[1\]}
spare spare_45_mux2_0 X u_deskew/u_reader1/rewind_ready_n
spare spare_42_nand2_0 A {u_deskew/marked\[1\]}
spare spare_42_nand2_0 B u_deskew/rewound_n
spare spare_42_nand2_0 Y u_deskew/u_reader1/error_shown
spare spare_42_o21ai_0 A1 u_deskew/u_reader1/error_shown
spare spare_42_o21ai_0 B1 u_deskew/u_reader1/_020_
spare spare_42_o21ai_0 Y u_deskew/u_reader1/prbs_error_shown_n
spare spare_42_inv_0 A u_deskew/u_reader1/prbs_error_shown_n
spare spare_42_inv_0 Y u_deskew/u_reader1/prbs_error_shown
spare spare_45_xor2_0 A u_deskew/u_reader1/_046_
spare spare_45_xor2_0 B u_deskew/restart_forward
spare spare_45_xor2_0 X {u_deskew/u_reader1/address_issued_moved\[7\]}
spare spare_45_nand2_0 A u_deskew/restart_forward
spare spare_45_nand2_0 B u_deskew/u_reader1/_046_
spare spare_45_nand2_0 Y u_deskew/u_reader1/address_carry_n
spare spare_45_xnor2_0 A u_deskew/u_reader1/_059_
spare spare_45_xnor2_0 B u_deskew/u_reader1/address_carry_n
spare spare_45_xnor2_0 Y {u_deskew/u_reader1/address_issued_moved\[8\]}

# Reader 2: groups 36 and 29, with its ready and error gates in 37 and its last error gate in 29
move  {u_deskew/u_reader2/read_pointer\[7\]$_DFFE_PN0P_} D u_deskew/u_reader2/_038_ {u_deskew/u_reader2/read_pointer_moved\[7\]}
move  {u_deskew/u_reader2/read_pointer\[8\]$_DFFE_PN0P_} D u_deskew/u_reader2/_058_ {u_deskew/u_reader2/read_pointer_moved\[8\]}
move  {u_deskew/u_reader2/address_issued\[7\]$_DFFE_PN0P_} D u_deskew/u_reader2/_046_ {u_deskew/u_reader2/address_issued_moved\[7\]}
move  {u_deskew/u_reader2/address_issued\[8\]$_DFFE_PN0P_} D u_deskew/u_reader2/_059_ {u_deskew/u_reader2/address_issued_moved\[8\]}
move  {u_deskew/u_reader2/prbs_error_event$_DFF_PN0_} D u_deskew/u_reader2/_020_ u_deskew/u_reader2/prbs_error_shown
spare spare_36_xnor2_0 A u_deskew/u_reader2/_038_
spare spare_36_xnor2_0 B u_deskew/u_reader2/pointer_shift_n
spare spare_36_nor2_0 A u_deskew/rewind_south
spare spare_36_nor2_0 B u_deskew/pointer_forward
spare spare_36_nor2_0 Y u_deskew/u_reader2/pointer_shift_n
spare spare_36_xnor2_0 Y {u_deskew/u_reader2/read_pointer_moved\[7\]}
spare spare_36_mux2_0 A0 u_deskew/rewind_south
spare spare_36_mux2_0 A1 u_deskew/pointer_forward
spare spare_36_mux2_0 S u_deskew/u_reader2/_038_
spare spare_36_mux2_0 X u_deskew/u_reader2/pointer_carry
spare spare_36_xor2_0 A u_deskew/u_reader2/_058_
spare spare_36_xor2_0 B u_deskew/u_reader2/pointer_carry
spare spare_36_xor2_0 X {u_deskew/u_reader2/read_pointer_moved\[8\]}
spare spare_37_nor2_0 A {u_deskew/u_reader2/read_pointer\[8\]}
spare spare_37_nor2_0 B {u_deskew/u_reader2/read_pointer\[7\]}
spare spare_37_nor2_0 Y u_deskew/u_reader2/pointer_low
spare spare_37_mux2_0 A0 u_deskew/u_reader2/pointer_low
spare spare_37_mux2_0 S {lane_tagged\[2\]}
spare spare_37_mux2_0 X u_deskew/u_reader2/rewind_ready_n
spare spare_37_nand2_0 A {u_deskew/marked\[2\]}
spare spare_37_nand2_0 B u_deskew/rewound_n
spare spare_37_nand2_0 Y u_deskew/u_reader2/error_shown
spare spare_37_o21ai_0 A1 u_deskew/u_reader2/error_shown
spare spare_37_o21ai_0 B1 u_deskew/u_reader2/_020_
spare spare_37_o21ai_0 Y u_deskew/u_reader2/prbs_error_shown_n
spare spare_29_a21oi_0 A1 u_deskew/u_reader2/prbs_error_shown_n
spare spare_29_a21oi_0 A2 u_deskew/u_reader2/prbs_error_shown_n
spare spare_29_a21oi_0 Y u_deskew/u_reader2/prbs_error_shown
spare spare_29_xor2_0 A u_deskew/u_reader2/_046_
spare spare_29_xor2_0 B u_deskew/restart_forward_south
spare spare_29_xor2_0 X {u_deskew/u_reader2/address_issued_moved\[7\]}
spare spare_29_nand2_0 A u_deskew/restart_forward_south
spare spare_29_nand2_0 B u_deskew/u_reader2/_046_
spare spare_29_nand2_0 Y u_deskew/u_reader2/address_carry_n
spare spare_29_xnor2_0 A u_deskew/u_reader2/_059_
spare spare_29_xnor2_0 B u_deskew/u_reader2/address_carry_n
spare spare_29_xnor2_0 Y {u_deskew/u_reader2/address_issued_moved\[8\]}

# Reader 3: groups 21 and 23
move  {u_deskew/u_reader3/read_pointer\[7\]$_DFFE_PN0P_} D u_deskew/u_reader3/_038_ {u_deskew/u_reader3/read_pointer_moved\[7\]}
move  {u_deskew/u_reader3/read_pointer\[8\]$_DFFE_PN0P_} D u_deskew/u_reader3/_058_ {u_deskew/u_reader3/read_pointer_moved\[8\]}
move  {u_deskew/u_reader3/address_issued\[7\]$_DFFE_PN0P_} D u_deskew/u_reader3/_046_ {u_deskew/u_reader3/address_issued_moved\[7\]}
move  {u_deskew/u_reader3/address_issued\[8\]$_DFFE_PN0P_} D u_deskew/u_reader3/_059_ {u_deskew/u_reader3/address_issued_moved\[8\]}
move  {u_deskew/u_reader3/prbs_error_event$_DFF_PN0_} D u_deskew/u_reader3/_020_ u_deskew/u_reader3/prbs_error_shown
spare spare_21_xnor2_0 A u_deskew/u_reader3/_038_
spare spare_21_xnor2_0 B u_deskew/u_reader3/pointer_shift_n
spare spare_21_nor2_1 A u_deskew/rewind_south
spare spare_21_nor2_1 B u_deskew/pointer_forward
spare spare_21_nor2_1 Y u_deskew/u_reader3/pointer_shift_n
spare spare_21_xnor2_0 Y {u_deskew/u_reader3/read_pointer_moved\[7\]}
spare spare_21_mux2_0 A0 u_deskew/rewind_south
spare spare_21_mux2_0 A1 u_deskew/pointer_forward
spare spare_21_mux2_0 S u_deskew/u_reader3/_038_
spare spare_21_mux2_0 X u_deskew/u_reader3/pointer_carry
spare spare_21_xor2_0 A u_deskew/u_reader3/_058_
spare spare_21_xor2_0 B u_deskew/u_reader3/pointer_carry
spare spare_21_xor2_0 X {u_deskew/u_reader3/read_pointer_moved\[8\]}
spare spare_21_nor2_0 A {u_deskew/u_reader3/read_pointer\[8\]}
spare spare_21_nor2_0 B {u_deskew/u_reader3/read_pointer\[7\]}
spare spare_21_nor2_0 Y u_deskew/u_reader3/pointer_low
spare spare_23_mux2_0 A0 u_deskew/u_reader3/pointer_low
spare spare_23_mux2_0 S {lane_tagged\[3\]}
spare spare_23_mux2_0 X u_deskew/u_reader3/rewind_ready_n
spare spare_23_a21oi_0 A1 u_deskew/u_reader3/net12418
spare spare_23_a21oi_0 A2 u_deskew/rewound_n
spare spare_23_a21oi_0 Y u_deskew/u_reader3/error_shown
spare spare_23_o21ai_0 A1 u_deskew/u_reader3/error_shown
spare spare_23_o21ai_0 B1 u_deskew/u_reader3/_020_
spare spare_23_o21ai_0 Y u_deskew/u_reader3/prbs_error_shown_n
spare spare_23_inv_0 A u_deskew/u_reader3/prbs_error_shown_n
spare spare_23_inv_0 Y u_deskew/u_reader3/prbs_error_shown
spare spare_23_xor2_0 A u_deskew/u_reader3/_046_
spare spare_23_xor2_0 B u_deskew/restart_forward_south
spare spare_23_xor2_0 X {u_deskew/u_reader3/address_issued_moved\[7\]}
spare spare_23_nand2_0 A u_deskew/restart_forward_south
spare spare_23_nand2_0 B u_deskew/u_reader3/_046_
spare spare_23_nand2_0 Y u_deskew/u_reader3/address_carry_n
spare spare_23_xnor2_0 A u_deskew/u_reader3/_059_
spare spare_23_xnor2_0 B u_deskew/u_reader3/address_carry_n
spare spare_23_xnor2_0 Y {u_deskew/u_reader3/address_issued_moved\[8\]}

# Rewind decision in the deskew control: groups 36 and 29, with its ready gates in 45 and 21 and
# its last gate twice, in 42 for readers 0 and 1 and in 23 for readers 2 and 3
spare spare_45_nor2_1 A u_deskew/u_reader0/rewind_ready_n
spare spare_45_nor2_1 B u_deskew/u_reader1/rewind_ready_n
spare spare_45_nor2_1 Y u_deskew/rewind_ready_low
spare spare_21_a21oi_0 A1 u_deskew/u_reader2/rewind_ready_n
spare spare_21_a21oi_0 A2 u_deskew/u_reader2/rewind_ready_n
spare spare_21_a21oi_0 B1 u_deskew/u_reader3/rewind_ready_n
spare spare_21_a21oi_0 Y u_deskew/rewind_ready_high
spare spare_36_nand2_0 A u_deskew/rewind_ready_low
spare spare_36_nand2_0 B u_deskew/rewind_ready_high
spare spare_36_nand2_0 Y u_deskew/rewind_ready_n
spare spare_29_nor2_1 A u_deskew/clear_marker
spare spare_29_nor2_1 B u_deskew/net10058
spare spare_29_nor2_1 Y u_deskew/window_kept
spare spare_36_inv_0 A u_deskew/rewind_done
spare spare_36_inv_0 Y u_deskew/rewind_done_n
spare spare_36_nand2_1 A u_deskew/rewind_done_n
spare spare_36_nand2_1 B u_deskew/window_kept
spare spare_36_nand2_1 Y u_deskew/rewind_done_next
spare spare_36_flop D u_deskew/rewind_done_next
spare spare_36_flop Q u_deskew/rewind_done
spare spare_36_flop RESET_B net11241
spare spare_36_nor2_1 A u_deskew/rewind_done
spare spare_36_nor2_1 B u_deskew/_070_
spare spare_36_nor2_1 Y u_deskew/rewind_armed
spare spare_36_o21ai_0 A1 u_deskew/clear_marker
spare spare_36_o21ai_0 B1 u_deskew/rewind_armed
spare spare_36_o21ai_0 Y u_deskew/rewind_window_n
spare spare_36_a21oi_0 A1 u_deskew/rewind_window_n
spare spare_36_a21oi_0 A2 u_deskew/rewind_window_n
spare spare_36_a21oi_0 B1 u_deskew/rewind_ready_n
spare spare_36_a21oi_0 Y u_deskew/rewind_ready_window
spare spare_36_inv_1 A u_deskew/rewind_ready_window
spare spare_36_inv_1 Y u_deskew/rewind_ready_window_n
spare spare_42_nor2_0 A u_deskew/rewind_ready_window_n
spare spare_42_nor2_0 B u_deskew/restart
spare spare_42_nor2_0 Y u_deskew/rewind
spare spare_23_nor2_0 A u_deskew/rewind_ready_window_n
spare spare_23_nor2_0 B u_deskew/net10058
spare spare_23_nor2_0 Y u_deskew/rewind_south

# Return of the rewind: group 29, with the restart gates in 42 for readers 0 and 1 and in 23 for
# readers 2 and 3
spare spare_29_nand2_1 A u_deskew/window_kept
spare spare_29_nand2_1 B u_deskew/_075_
spare spare_29_nand2_1 Y u_deskew/rewind_return
spare spare_29_inv_1 A u_deskew/rewind_return
spare spare_29_inv_1 Y u_deskew/rewind_return_n
spare spare_29_mux2_0 A0 u_deskew/rewind_south
spare spare_29_mux2_0 A1 u_deskew/rewind_return_n
spare spare_29_mux2_0 S u_deskew/rewound
spare spare_29_mux2_0 X u_deskew/rewound_next
spare spare_29_flop D u_deskew/rewound_next
spare spare_29_flop Q u_deskew/rewound
spare spare_29_flop RESET_B net11235
spare spare_29_o21ai_0 A1 u_deskew/rewound
spare spare_29_o21ai_0 B1 u_deskew/rewind_return
spare spare_29_o21ai_0 Y u_deskew/pointer_forward_n
spare spare_29_inv_0 A u_deskew/pointer_forward_n
spare spare_29_inv_0 Y u_deskew/pointer_forward
spare spare_42_nand2_1 A u_deskew/rewound
spare spare_42_nand2_1 B u_deskew/restart
spare spare_42_nand2_1 Y u_deskew/restart_forward_n
spare spare_42_inv_1 A u_deskew/restart_forward_n
spare spare_42_inv_1 Y u_deskew/restart_forward
spare spare_37_inv_1 A u_deskew/rewound
spare spare_37_inv_1 Y u_deskew/rewound_n

# Gate area beside reader 3's error gate, whose long rewound_n wire broke the antenna rule on
# Metal4; the NOR2's output stays open
spare spare_23_nor2_1 A u_deskew/rewound_n
spare spare_23_nand2_1 A u_deskew/rewound
spare spare_23_nand2_1 B u_deskew/net10058
spare spare_23_nand2_1 Y u_deskew/restart_forward_south_n
spare spare_23_inv_1 A u_deskew/restart_forward_south_n
spare spare_23_inv_1 Y u_deskew/restart_forward_south
