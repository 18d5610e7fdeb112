# Layout tool additions

# Bound the clock tree's skew, which the tree builder otherwise spends on timing
proc tree_skew_options {limit} {
    list -max_skew $limit
}

# List the faults of the wiring by metal in a file, and count those that can part a net
# A ring of wire is listed but not counted, since it adds neither an open nor a short.
proc count_wiring_faults {file} {
    with_output_to_variable text {check_wiring -verbose}
    set faults [regexp -all -line {^(?!Loop )[A-Z][a-z]+ \S+ \S+ \(} $text]
    set report [open $file w]
    puts $report [string trimright $text]
    puts $report "wiring faults other than rings: $faults"
    close $report
    return $faults
}

# Open the rings of wire and mend the markers that a detailed route left
proc mend_wiring {} {
    finish_route
}
