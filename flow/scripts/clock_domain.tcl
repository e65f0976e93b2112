# =============================================================================
# clock_domain.tcl : clock domain of a flop, traced back to its source
# =============================================================================

# Clock domain of a flop: the clock port it comes from, or core for every flop
# behind the core clock mux, whose select flops shift on scan_clk with it.
# An empty string means that no clock source was found.
proc clock_domain {inst} {
    global domain_of_net
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [info exists domain_of_net([$net getName])]} {
        return $domain_of_net([$net getName])
    }
    set first $net
    set domain [trace_clock $net]
    if {$domain ne "" && $first ne "NULL"} {
        set domain_of_net([$first getName]) $domain
    }
    return $domain
}

# Walk back from a clock net through buffers to its port or clock mux
proc trace_clock {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        switch -glob -- [$driver getName] {
            u_core_clk_mux/* { return core }
            u_pkt_clk_mux/*  { return pkt_clk }
            u_odu_clk_mux/*  { return odu_clk }
            u_hclk_mux/*     { return hclk }
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}
