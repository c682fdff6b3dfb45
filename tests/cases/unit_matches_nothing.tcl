# A unit whose pattern names a module that the design does not have, so its
# pattern finds no flop.
lappend spares(units) monitor {include {u_monitor.*} exclude {}}
