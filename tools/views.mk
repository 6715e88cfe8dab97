# HAND-OFF VIEWS
# laypnr's commands that the timing-model session sources before the
# constraints.
VIEWS_LIBERTY_TOOL_TCL := tools/views_liberty.tcl
