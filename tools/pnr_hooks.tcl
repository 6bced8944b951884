# ---------------------------------------------------------------------------
# pnr_hooks.tcl   Options of laypnr's own for the ECO rounds
# ---------------------------------------------------------------------------
# Sourced by flow/eco.tcl, which PNR_HOOKS (tools/tools.mk) points here.
#
# -hold_missed_only: hold repair pads only the ends that miss the hold
# margin. By default laypnr also keeps slack in hand at ends that meet it
# narrowly. In run 012 the shift-mode round so added 113 hold buffers and
# resized 41 cells for one failing end, and left each echo input's path
# with about 0.6 ns more hold slack at the fast corner than before, which
# came off the echo port's setup slack in mission mode. On the layout of
# release 1.1 the same round added 26 hold buffers with the option, to a
# hold margin of 0.08 ns.
set eco_hold_options {-hold_missed_only}
