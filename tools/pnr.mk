# place and route: OpenROAD-flow-scripts runs laypnr in place of openroad
LAYOUT_TOOL_ARGS = OPENROAD_EXE=/usr/local/bin/laypnr LAYOUT_CTS_ARGS='$(LAYOUT_CTS_ARGS)'

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. 0.4 ns leaves
# 0.2 ns of the 0.6 ns budget for routing. These arguments replace the flow's own, so they
# repeat the cluster size of flow/config.mk.
LAYOUT_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.4

# the views' timing sessions time a gate's inputs apart, as sign-off's timer does
VIEWS_TIMER_SETTINGS = tools/views_timer.tcl
