# Messages that mark faulty constraints, as for every level

source tools/hooks/messages.tcl
