# cell usage by group

$2 ~ /^[0-9.]+$/ && $3 ~ /^(sg13g2_|RM_IHPSG13)/ {
    group = "logic"
    if ($3 ~ /^sg13g2_IOPad/) group = "pads"
    else if ($3 ~ /^RM_IHPSG13/) group = "macros"
    else if ($3 ~ /^sg13g2_buf_/) group = "buffers"
    else if ($3 ~ /^sg13g2_tie/) group = "ties"
    else if ($3 ~ /^sg13g2_dlygate/) group = "delays"
    cells[group] += $1
    area[group] += $2
    if ($3 ~ /^sg13g2_s?df/) { registers += $1 }
}

END {
    standard = cells["logic"] + cells["buffers"] + cells["ties"] + cells["delays"]
    standard_area = area["logic"] + area["buffers"] + area["ties"] + area["delays"]
    printf "%-34s %8s %12s\n", "group", "cells", "area_um2"
    printf "%-34s %8d %12.1f\n", "standard cells", standard, standard_area
    printf "%-34s %8d %12.1f\n", "standard cells less buffers, ties", cells["logic"] + cells["delays"], area["logic"] + area["delays"]
    printf "%-34s %8d %12.1f\n", "buffers", cells["buffers"], area["buffers"]
    printf "%-34s %8d %12.1f\n", "ties", cells["ties"], area["ties"]
    printf "%-34s %8d %12.1f\n", "delay cells", cells["delays"], area["delays"]
    printf "%-34s %8d %12s\n", "flip-flops", registers, "-"
    printf "%-34s %8d %12.1f\n", "SRAM macros", cells["macros"], area["macros"]
    printf "%-34s %8d %12.1f\n", "pads", cells["pads"], area["pads"]
}
