# Detailed routing

# Route in detail and count the markers that the router leaves
proc route_in_detail {violations_file} {
    file delete -force $violations_file
    detailed_route -output_drc $violations_file -or_seed $::route_seed -verbose 1
    set count 0
    if {[file exists $violations_file]} {
        set in [open $violations_file]
        set count [regexp -all -line {^\s*violation type:} [read $in]]
        close $in
    }
    return $count
}
