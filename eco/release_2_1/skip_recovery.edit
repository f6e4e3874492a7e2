# Skip recovery netlist edit
#
# The gates that release 2.1 joins to release 2.0's netlist, written in the kinds of the spare pool. A source or a
# pin is INSTANCE/PIN, where INSTANCE is a cell of release 2.0's synthesis or a gate of this file. A move names the
# signal that the pin reads now; a leading minus means the pin reads its inverse through buffers and inverters.

# Compare the stream's number with the data symbol queued behind the pass
# Only island 06 lies within reach of the number registers, and it holds two XNOR2, one XOR2 and one MUX2, so bit 2
# is compared by the XOR2 and bit 3 by the MUX2 choosing the queued bit or its inverse.
gate eco_skip_equal0 sg13g2_xnor2_1 A=u_remapper.beat_symbol[0]$_DFF_PP0_/Q B=u_update.queue_symbol[0]$_DFFE_PP0P_/Q
gate eco_skip_equal1 sg13g2_xnor2_1 A=u_remapper.beat_symbol[1]$_DFF_PP0_/Q B=u_update.queue_symbol[1]$_DFFE_PP0P_/Q
gate eco_skip_differ2 sg13g2_xor2_1 A=u_remapper.beat_symbol[2]$_DFF_PP0_/Q B=u_update.queue_symbol[2]$_DFFE_PP0P_/Q
gate eco_skip_queued3_n sg13g2_inv_2 A=u_update.queue_symbol[3]$_DFFE_PP0P_/Q
gate eco_skip_differ3 sg13g2_mux2_1 A0=u_update.queue_symbol[3]$_DFFE_PP0P_/Q A1=eco_skip_queued3_n/Y S=u_remapper.beat_symbol[3]$_DFF_PP0_/Q
gate eco_skip_differ_low sg13g2_nand2_1 A=eco_skip_equal0/Y B=eco_skip_equal1/Y
gate eco_skip_equal_high sg13g2_nor2_1 A=eco_skip_differ2/X B=eco_skip_differ3/X
gate eco_skip_differ_high sg13g2_inv_2 A=eco_skip_equal_high/Y
gate eco_skip_same sg13g2_nor2_1 A=eco_skip_differ_low/Y B=eco_skip_differ_high/Y
gate eco_skip_empty sg13g2_nor2_1 A=u_update.queue_count[0]$_DFF_PP0_/Q B=u_update.queue_count[1]$_DFF_PP0_/Q
gate eco_skip_queued sg13g2_nor2_1 A=eco_skip_empty/Y B=u_update.queue_type[1]$_DFFE_PP0P_/Q
gate eco_skip_follows sg13g2_and2_1 A=eco_skip_same/Y B=eco_skip_queued/Y
gate eco_skip_follows_n sg13g2_nand2_1 A=eco_skip_same/Y B=eco_skip_queued/Y

# Split the stale stream from the skip
# _2790_/Y is the stale flag of release 2.0 and _2787_/Y its inverse. The extraction enable keeps the old flag, so
# that no carrier is taken in the cycle of a skip.
gate eco_skip_stale sg13g2_and2_1 A=_2790_/Y B=eco_skip_follows_n/Y
gate eco_skip_stale_n sg13g2_inv_2 A=eco_skip_stale/X
move u_remapper.stream_dropped$_DFF_PP0_/D eco_skip_stale/X from _2790_/Y
move u_remapper._2228_/A1 eco_skip_stale/X from _2790_/Y
move u_remapper._2208_/A1 eco_skip_stale_n/Y from _2787_/Y
move u_remapper._2222_/B eco_skip_stale_n/Y from _2787_/Y

# Hold the skip until the next pass starts
# _2721_/Y is the inverse of pass_start, and a skip is the old stale flag with the stream following the queue.
gate eco_skip_held_n sg13g2_a22oi_1 A1=u_remapper.skipped$_DFFE_PP0P_/Q A2=_2721_/Y B1=_2790_/Y B2=eco_skip_follows/X
gate eco_skip_held sg13g2_inv_2 A=eco_skip_held_n/Y
register u_remapper.skipped$_DFFE_PP0P_ sg13g2_sdfrbpq_1 D=eco_skip_held/Y like=u_remapper.beat_first$_DFF_PP0_

# Keep the held beat across the next pass start
gate eco_skip_restart_n sg13g2_or2_1 A=_2721_/Y B=u_remapper.skipped$_DFFE_PP0P_/Q
gate eco_skip_restart sg13g2_inv_2 A=eco_skip_restart_n/X
move u_remapper._2207_/A eco_skip_restart/Y from -_2721_/Y
move u_remapper._2208_/B1 eco_skip_restart_n/X from _2721_/Y
move u_remapper._2222_/C eco_skip_restart_n/X from _2721_/Y

# Take no bits in the skipped pass
gate eco_skip_short_n sg13g2_inv_2 A=u_remapper._2274_/Y
gate eco_skip_short sg13g2_o21ai_1 A1=_2787_/Y A2=eco_skip_follows_n/Y B1=eco_skip_short_n/Y
move u_remapper.short_seen$_DFFE_PP0P_/D eco_skip_short/Y from u_remapper._2274_/Y

# Mask the skipped symbol
gate eco_skip_masked sg13g2_or2_1 A=u_remapper.length_error$_DFFE_PP0P_/Q B=u_remapper.skipped$_DFFE_PP0P_/Q
move u_impulse._193_/A1 eco_skip_masked/X from u_remapper.length_error$_DFFE_PP0P_/Q
