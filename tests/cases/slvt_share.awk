# Renames LVT combinational cells of a flat netlist to their SLVT twins, in netlist order, until
# SLVT cells make up `share` percent of the standard cells. The first pass only counts, so the
# netlist is given twice.

function standard(master) {
    return master ~ /_ASAP7_75t_(R|L|SL|SRAM)$/ && master !~ /^(TAPCELL|FILLER|DECAP)/
}

NR == FNR {
    if (standard($1)) {
        total++
        if ($1 ~ /_SL$/)
            slvt++
    }
    next
}

# Flops, latches and clock gates stay LVT
standard($1) && $1 ~ /_L$/ && $1 !~ /^(ASYNC_DFF|DFF|DFH|SDF|DHL|DLL|ICG)/ && slvt * 100 < share * total {
    match($0, /_ASAP7_75t_L/)
    $0 = substr($0, 1, RSTART + RLENGTH - 2) "SL" substr($0, RSTART + RLENGTH)
    slvt++
}

{ print }

END {
    if (!total || slvt * 100 < share * total) {
        printf "slvt_share: %d of %d standard cells are SLVT, short of %s%%\n", slvt, total, share > "/dev/stderr"
        exit 1
    }
}
