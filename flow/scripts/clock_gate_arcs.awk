# =============================================================================
# clock_gate_arcs.awk : the kit's sequential library with the condition
# removed from the integrated clock gates' CLK to GCLK arc
# =============================================================================

# Within a timing group whose type is combinational (the clock gates' CLK to
# GCLK arc), the line of the condition "(ENA) + (!ENA * SE)" is left empty;
# the conditions of the gates' power groups and pulse-width checks stay.
# The count of emptied lines goes to standard error, for the make rule.
/^[[:space:]]*timing[[:space:]]*\([[:space:]]*\)[[:space:]]*\{/ { group = "timing"; type = "" }
/^[[:space:]]*internal_power[[:space:]]*\(/                       { group = "power" }
/^[[:space:]]*timing_type[[:space:]]*:/                            { type = $0 }
group == "timing" && type ~ /combinational/ &&
/^[[:space:]]*when[[:space:]]*:[[:space:]]*"\(ENA\) \+ \(!ENA \* SE\)";[[:space:]]*$/ {
    sub(/when.*/, "")
    emptied++
}
{ print }
END { print emptied + 0 > "/dev/stderr" }
