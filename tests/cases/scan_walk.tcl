# The scan input that a net reaches, directly or through buffers, for the scan cases in this folder. A flop's output
# can feed logic through buffers as well as the next scan input, so the walk looks for a scan input on the net first
# and only then follows each buffer to the one that leads to a scan input.
proc scan_sink {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set sink [scan_sink [[[$iterm getInst] findITerm Y] getNet]]
            if {$sink ne ""} {
                return $sink
            }
        }
    }
    return ""
}
