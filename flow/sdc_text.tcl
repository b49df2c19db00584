# ============================================================================
# sdc_text.tcl  --  text of a working SDC with its sourced files
# ============================================================================

# A grade's functional SDC sources the common file beside it. Scripts that
# rewrite an SDC as text take the grade's lines with the common file's
# lines in place of that source command, less its banner.
proc sdc_lines {path} {
    set source [open $path]
    set lines [split [string trimright [read $source]] \n]
    close $source
    set pattern {^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$}
    set result {}
    foreach line $lines {
        if {[regexp $pattern $line -> name]} {
            lappend result {*}[lrange [sdc_lines [file join [file dirname $path] $name]] 3 end]
        } else {
            lappend result $line
        }
    }
    return $result
}
