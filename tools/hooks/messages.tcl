# Messages that mark faulty constraints

# A name in the constraints that matches nothing, or an exception left empty
set sdc_fault_patterns {{STA-0366} {STA-0471} {not found} {does nothing}}

# A gap that check_setup reports
set setup_fault_patterns {{^\s*Warning}}
