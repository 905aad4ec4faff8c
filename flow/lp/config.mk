# release 1.2 (power recovery): 1.0's settings and floorplan hooks, with its
# own clock tree, hold repair and sizing recovery
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
LP_SCRIPTS = $(PROJECT_DIR)/flow/lp

# the pins of 1.1 at their places, before global placement
export POST_IO_PLACEMENT_TCL = $(LP_SCRIPTS)/pins_keep.tcl

# Clock tree. Characterised with one buffer type, the tree of 1.0 was built of
# BUFx24 throughout (549 of 561 buffers), whose internal power was 4.4 of the
# clock network's 8.0 mW. Here the leaves are BUFx12f, each driving a cluster
# of up to 30 flip-flops within 60 um, and the tree has no dummy loads and
# the non-default rule on its root nets only. On the placed design this
# halved the tree's estimated power, against 40% less for the list of buffers
# alone with the builder's own clusters (run r15).
CLOCK_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CLOCK_BUFFERS)} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_buffer BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -apply_ndr root_only -dont_use_dummy_load

# The shorter tree gets a delay at its root that brings the mean flip-flop
# arrival back to 1.0's, 477.3 ps at this point of the flow (placement
# parasitics, slow corner). Routed, this tree loses less between that
# estimate and the extracted design than 1.0's did, so the recovery stage
# trims the root delay on the extracted design.
export POST_CTS_TCL = $(LP_SCRIPTS)/cts_repair.tcl
export LP_INSERTION_PS = 477.3
export LP_ROOT_DELAY_CELL = BUFx6f_ASAP7_75t_L

# Branches and leaves fixed in the clock tree step (cts_repair.tcl): at most
# 8 buffer loads on a branch (routed lp5: up to 10 kept their leaves within
# 12 ps, 11 to 19 spread 17 to 34 ps and ran up to 49.6 ps late), no
# flip-flop on a branch net that spans more than a leaf cluster's diameter,
# and leaves whose flip-flops see more than 50 ps of clock slew at the slow
# corner on the placement estimate split in two
export LP_BRANCH_MAX_LOADS = 8
export LP_BRANCH_MAX_SPAN_UM = 60
export LP_LEAF_MAX_SLEW_PS = 50
# Branch drive after the splits is not in the flow of lp6. The candidate
# lpc of run r16 gives BUFx24 to branch buffers whose output slews more than
# 40 ps at the slow corner on the estimate (lp6: the one at 51 ps ran its
# flip-flops up to 33 ps late, routed); it is taken in only after a routed
# trial, with LP_BRANCH_MAX_SLEW_PS = 40 and
export LP_BRANCH_STRONG_CELL = BUFx24_ASAP7_75t_L

# Setup margin of the repairs before routing. The stage after routing only
# makes cells smaller, so the setup that 1.2 must keep (+16.6 ps at SS, 1.1's
# figure) is bought here: lp4, repaired with 1.0's 10 ps margin, read
# +17.5 ps at SS in that stage and +15.9 ps at the sign-off of lp5.
export SETUP_SLACK_MARGIN = 20
