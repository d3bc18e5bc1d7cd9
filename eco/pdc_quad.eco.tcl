# Revision B of pdc_quad in spare cells: ageing in the channel choice
#
# Each line names a spare cell of the release 1.1 layout and the nets of its pins. A net that
# revision A already has is named as its netlist names it, or found from a register pin with
# [net_of]. Every other net is new and takes the name of the RTL signal that it carries. The
# patched RTL is the arbiter's "Ageing" block:
#   age_full       = age_count == 7
#   watermark_used = age_full ? watermark | 5'b10001 : watermark
#   rotate_from    = age_full ? age_channel : last_channel
#   other_valid   <= ring_filled[!prefer] && !age_full
#   on reserve: age_count <= age_count + 1, and if age_full, age_channel <= choice_channel
#
# Spare points used (row_column, at the corner of the point in um):
#   1_4 (857, 318)  age_full, forced reservation, other_valid, rotate_from[0]
#   2_5 (1032, 495) watermark_used[0] and [4], rotate_from[1]
#   2_3 (680, 499)  rotate_from[2]
#   2_4 (856, 503), 1_3 (687, 314), 1_5 (1050, 318)  age_count[0], [1], [2]
#   2_2 (489, 495), 3_5 (1033, 673), 3_3 (677, 680)  age_channel[0], [1], [2]
#
# Point 0_4 is nearer, but a clock wire covers its flop's output pin.

set reserve_net [net_of {u_arbiter.reserve_recent[0]$_DFF_PP0_} D]
set other_valid_next [net_of {u_arbiter.other_valid$_DFF_PP0_} D]

# The reservation strobe drives the count and the forced reservation through a buffer of its own,
# since its net already has seven loads.
gate spare_1_3_buf_2_0 X {u_arbiter.reserve_buffered} A $reserve_net
set reserve {u_arbiter.reserve_buffered}

# Each new register follows a register near its spare point on a core_clk scan chain, and takes
# its reset from an arbiter register nearby whose reset net has room for one more load, since the
# coder lanes have resets of their own.

# Age count
# A counter of reservations with the reservation as enable, so the eighth wraps it to 0.
flop spare_2_4_flop {u_arbiter.age_count[0]} {u_arbiter.age_count_next[0]} {g_lane[2].u_lane.payload_count[0]$_DFF_PP0_} \
    {u_arbiter.waiting[23]$_DFFE_PP0P_}
gate spare_2_4_inv_2_0 Y {u_arbiter.age_count_n[0]} A {u_arbiter.age_count[0]}
gate spare_2_4_mux2_1_0 X {u_arbiter.age_count_next[0]} S $reserve A0 {u_arbiter.age_count[0]} A1 {u_arbiter.age_count_n[0]}

flop spare_1_3_flop {u_arbiter.age_count[1]} {u_arbiter.age_count_next[1]} {u_arbiter.read_slot[2][0]$_DFFE_PP0P_} \
    {u_arbiter.start_slot[24]$_DFFE_PP0P_}
gate spare_1_3_inv_2_0 Y {u_arbiter.age_count_n[1]} A {u_arbiter.age_count[1]}
gate spare_1_3_nand2_1_0 Y {u_arbiter.age_carry_n[1]} A $reserve B {u_arbiter.age_count[0]}
gate spare_1_3_mux2_1_0 X {u_arbiter.age_count_next[1]} S {u_arbiter.age_carry_n[1]} A0 {u_arbiter.age_count_n[1]} A1 {u_arbiter.age_count[1]}

flop spare_1_5_flop {u_arbiter.age_count[2]} {u_arbiter.age_count_next[2]} {u_arbiter.waiting[5]$_DFFE_PP0P_} \
    {u_arbiter.waiting[7]$_DFFE_PP0P_}
gate spare_1_5_inv_2_0 Y {u_arbiter.age_count_n[2]} A {u_arbiter.age_count[2]}
gate spare_1_5_nor2_1_0 Y {u_arbiter.age_carry[2]} A {u_arbiter.age_carry_n[1]} B {u_arbiter.age_count_n[1]}
gate spare_1_5_mux2_1_0 X {u_arbiter.age_count_next[2]} S {u_arbiter.age_carry[2]} A0 {u_arbiter.age_count[2]} A1 {u_arbiter.age_count_n[2]}

# Forced round
gate spare_1_4_nand2_1_0 Y {u_arbiter.age_low_n} A {u_arbiter.age_count[0]} B {u_arbiter.age_count[1]}
gate spare_1_4_nor2_1_0 Y {u_arbiter.age_full_raw} A {u_arbiter.age_low_n} B {u_arbiter.age_count_n[2]}
gate spare_1_4_buf_2_0 X {u_arbiter.age_full} A {u_arbiter.age_full_raw}
gate spare_1_4_nand2_1_1 Y {u_arbiter.age_forced_n} A $reserve B {u_arbiter.age_full}

# Age pointer, the channel of the last forced reservation
flop spare_2_2_flop {u_arbiter.age_channel[0]} {u_arbiter.age_channel_next[0]} {g_lane[2].u_lane.write_bank[1]$_DFFE_PP0P_} \
    {u_arbiter.word_ring[3]$_DFF_PP0_}
gate spare_2_2_mux2_1_0 X {u_arbiter.age_channel_next[0]} S {u_arbiter.age_forced_n} A0 {u_arbiter.choice_channel[0]} A1 {u_arbiter.age_channel[0]}
flop spare_3_5_flop {u_arbiter.age_channel[1]} {u_arbiter.age_channel_next[1]} {g_lane[1].u_lane.fetch_bank[1]$_DFFE_PP0P_} \
    {u_arbiter.waiting[31]$_DFFE_PP0P_}
gate spare_3_5_mux2_1_0 X {u_arbiter.age_channel_next[1]} S {u_arbiter.age_forced_n} A0 {u_arbiter.choice_channel[1]} A1 {u_arbiter.age_channel[1]}
flop spare_3_3_flop {u_arbiter.age_channel[2]} {u_arbiter.age_channel_next[2]} {g_lane[2].u_lane.payload_read[2]$_DFFE_PP0P_} \
    {u_arbiter.word_ring[2]$_DFF_PP0_}
gate spare_3_3_mux2_1_0 X {u_arbiter.age_channel_next[2]} S {u_arbiter.age_forced_n} A0 {u_arbiter.choice_channel[2]} A1 {u_arbiter.age_channel[2]}

# Watermark of the first choice stage
# The OR goes after the watermark's fanout buffers, which sit beside the comparators.
gate spare_2_5_nor2_1_0 Y {u_arbiter.watermark_used_n[0]} A [net_of fanout4137 X] B {u_arbiter.age_full}
gate spare_2_5_inv_2_0 Y {u_arbiter.watermark_used[0]} A {u_arbiter.watermark_used_n[0]}
move_loads [net_of fanout4137 X] {u_arbiter.watermark_used[0]} -except {spare_2_5_nor2_1_0/A}
gate spare_2_5_nor2_1_1 Y {u_arbiter.watermark_used_n[4]} A [net_of fanout4073 X] B {u_arbiter.age_full}
gate spare_2_5_inv_2_1 Y {u_arbiter.watermark_used[4]} A {u_arbiter.watermark_used_n[4]}
move_loads [net_of fanout4073 X] {u_arbiter.watermark_used[4]} -except {spare_2_5_nor2_1_1/A}

# Round-robin start of the second choice stage
# last_channel keeps the loads that hold its own value (the enable gates _17771_, _17773_ and
# _17776_) and its scan successor. The inverter _17260_ serves both sides, so _17776_ gets a
# spare inverter of its own.
gate spare_1_4_mux2_1_0 X {u_arbiter.rotate_from[0]} S {u_arbiter.age_full} A0 {u_arbiter.last_channel[0]} A1 {u_arbiter.age_channel[0]}
move_loads {u_arbiter.last_channel[0]} {u_arbiter.rotate_from[0]} -only {_17261_/B _17262_/A1 _17276_/A_N}
gate spare_2_5_mux2_1_0 X {u_arbiter.rotate_from[1]} S {u_arbiter.age_full} A0 {u_arbiter.last_channel[1]} A1 {u_arbiter.age_channel[1]}
move_loads {u_arbiter.last_channel[1]} {u_arbiter.rotate_from[1]} -only {_17259_/A1 _17261_/A _17262_/A2 _17275_/B _17277_/B}
gate spare_2_3_mux2_1_0 X {u_arbiter.rotate_from[2]} S {u_arbiter.age_full} A0 {u_arbiter.last_channel[2]} A1 {u_arbiter.age_channel[2]}
move_loads {u_arbiter.last_channel[2]} {u_arbiter.rotate_from[2]} -only {_17259_/A2 _17260_/A _17262_/B1 _17275_/C _17277_/C}
gate spare_1_4_inv_2_1 Y {u_arbiter.last_channel_n[2]} A {u_arbiter.last_channel[2]}
move_loads [net_of _17776_ A1] {u_arbiter.last_channel_n[2]} -only {_17776_/A1}

# No divert in a forced round
gate spare_1_4_inv_2_0 Y {u_arbiter.other_valid_next_n} A $other_valid_next
move_loads $other_valid_next {u_arbiter.other_valid_next} -only {u_arbiter.other_valid$_DFF_PP0_/D}
gate spare_1_4_nor2_1_1 Y {u_arbiter.other_valid_next} A {u_arbiter.other_valid_next_n} B {u_arbiter.age_full}
