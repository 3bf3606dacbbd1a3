#!/bin/sh
# ----------------------------------------------------------------------------
# run_port_loop.sh  Build and run the partition loopback testbench
# ----------------------------------------------------------------------------
# The testbench is built twice: the partition looped onto itself, and two
# partitions facing each other. Any argument is passed to both runs as a
# plusarg, for example +skew=9.
set -e
cd "$(dirname "$0")/../.."
out=build/port_loop
mkdir -p $out
result=0

for ends in 1 2; do
    verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME \
        --top-module shuf_port_loop_tb -GTWO_ENDS=$((ends - 1)) --Mdir $out/obj$ends -o shuf_port_loop_tb \
        tests/unit/shuf_port_loop_tb.v \
        rtl/shuf_port.v rtl/shuf_port_rx*.v rtl/shuf_port_link.v rtl/shuf_port_tx*.v \
        rtl/shuf_crc32_d64.v rtl/shuf_crc8_d56.v rtl/shuf_sync_bit.v rtl/shuf_sync_gray.v rtl/shuf_sync_reset.v \
        > $out/build$ends.log 2>&1 || { tail -30 $out/build$ends.log; echo "port link test, $ends ends: FAIL (build)"; exit 1; }

    set +e
    $out/obj$ends/shuf_port_loop_tb "$@" > $out/run$ends.log 2>&1
    status=$?
    set -e
    echo "== $ends ends"
    cat $out/run$ends.log
    if [ $status -ne 0 ] || ! tail -n 20 $out/run$ends.log | grep -q "^TEST PASS" \
       || grep -q -e "ERROR" -e "Assertion failed" -e "%Error" $out/run$ends.log; then
        echo "port link test, $ends ends: FAIL"
        result=1
    else
        echo "port link test, $ends ends: PASS"
    fi
done
exit $result
