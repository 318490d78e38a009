# The derivative at LANES = 12: settings that differ from the release's (flow/config.mk), read after it.

# floorplan
# The row block whose starting utilisation lies nearest 52% (the release rounds to the nearest height).
CORE_HEIGHT_ROUNDING = utilisation
# The outline as derived from the first synthesis of the frozen RTL at LANES = 12 (60,524 cells) and stated before
# any placement: die 187.920 x 125.280 um (23,542.6 um2), core 183.600 x 120.960 um, 52.6% with scan flops.
DIE_SIZE_UM = 187.92 125.28

# own checks
# At twelve lanes the MAC array's first valid flag takes the reset through an inverter and loads only terms that
# reset clears already, so the four-state check's bad input drops the reset of the result FIFO's count instead.
XCHECK_BROKEN_FLOP = u_result_fifo.count[0]_reg

# clock tree
# The residual's top bits are the deepest logic of the weight generator (27 cells, every one SLVT on the first pass).
# Its horizontal weight registers take the same result as the vertical ones, but their gated branch reaches them about
# 12 ps earlier (303 against 315 ps after the tree), and bit 41 came 18 ps short there after the tree's repair on the
# first pass. Each of the registers below takes a BUFx2 LVT delay at its clock pin ahead of repair (about 21 ps at SS
# on that tree): their launched paths keep over 580 ps of setup, and their hold at FF is 39 ps at the horizontal and
# 16 ps at the vertical register, which the hold repair after it makes good. With the horizontal four alone the
# vertical bit 41 was the worst endpoint after the tree's repair (-5.8 ps), so it is delayed as well; its clock then
# arrives latest in the tree, about 337 ps against the limit of 350. On the placement of the mended RTL the vertical
# bit 40 was the worst endpoint after the tree's repair (-19.0 ps, capture clock 273.2 ps against 303.9 ps at the
# launch register), so it is delayed too.
CLOCK_DELAY_REGISTERS = u_weights/weight_x[41]_reg u_weights/weight_x[40]_reg u_weights/weight_x[39]_reg \
  u_weights/weight_x[38]_reg u_weights/y_result[41]_reg u_weights/y_result[40]_reg
