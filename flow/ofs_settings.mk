# SPARE GROUPS
# A group stands on a grid of 296 by 286 um, a twelfth of the core's width
# and a quarter of its height, wherever 20 core_clk registers lie within
# 150 um.
SPARE_GATES = sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
	sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_2
SPARE_FLOP = sg13g2_sdfrbpq_1
SPARE_SETTINGS = SPARE_GATES="$(SPARE_GATES)" SPARE_FLOP=$(SPARE_FLOP) SPARE_PITCH_X=296.04 SPARE_PITCH_Y=286.335 \
	SPARE_REACH=150 SPARE_MIN_REGISTERS=20 SPARE_FENCE_MARGIN=40 SPARE_MACRO_MARGIN=20 SPARE_TIE_FANOUT=8
