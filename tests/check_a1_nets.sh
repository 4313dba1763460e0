#!/usr/bin/env bash
# The A1 changes reconnect spares to two A0 nets: the stale flag at the
# slice's gradient register and the top's own-device register.
set -u
slice_netlist=$1
top_netlist=$2
status=0

for file in "$slice_netlist" "$top_netlist"; do
    if [ ! -s "$file" ]; then
        echo "FAIL netlist missing or empty: $file"
        status=1
    fi
done
[ $status -eq 0 ] || exit 1

# STALE FLAG AT THE GRADIENT REGISTER
stale=$(grep -c 'u_gradient\.grd_stale_q' "$slice_netlist")
if [ "$stale" -ge 1 ]; then
    echo "PASS slice: stale flag flop u_gradient.grd_stale_q present"
else
    echo "FAIL slice: no flop u_gradient.grd_stale_q in $slice_netlist"
    status=1
fi

# OWN-DEVICE REGISTER
own=$(grep -o 'own_device_q\[[0-5]\]' "$top_netlist" | sort -u | wc -l)
if [ "$own" -eq 6 ]; then
    echo "PASS top: six own_device_q flops present"
else
    echo "FAIL top: $own of six own_device_q flops in $top_netlist"
    status=1
fi

exit $status
