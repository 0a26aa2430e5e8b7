# ============================================================================
# sparse_nets.awk : a partition SPEF that has lost most inner nets
# ============================================================================

# Port nets are kept, so that the joined boundary nets stay whole, and every
# tenth inner net is kept, so that the file stays readable

/^\*D_NET/ {
    net = $0 "\n"
    inside = 1
    port = 0
    next
}

inside {
    net = net $0 "\n"
    if ($1 == "*P") port = 1
    if ($1 == "*END") {
        if (port || count++ % 10 == 0) printf "%s", net
        inside = 0
    }
    next
}

{ print }
