#!/bin/sh
# Count the cells of a synthesis report, buffers and macros apart.
awk -v level="$1" -v estimate="$2" '
$3 ~ /^sg13g2_/ { cells += $1; area += $2; if ($3 ~ /^sg13g2_buf_/) { buffers += $1; buffer_area += $2 } }
$3 ~ /^RM_/ { macros += $1 }
END {
    printf "%s: %d cells without buffers (%d with them), %.0f um2 without buffers, %d macros, estimate %d, ratio %.2f\n",
        level, cells - buffers, cells, area - buffer_area, macros, estimate, (cells - buffers) / estimate
}' "$3"
