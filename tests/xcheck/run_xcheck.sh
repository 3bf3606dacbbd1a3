#!/bin/sh
# ----------------------------------------------------------------------------
# run_xcheck.sh  Build and run the four-state reset check
# ----------------------------------------------------------------------------
# The optional argument is an RTL directory to check instead of rtl/, laid out
# the same way (with model/fakeram_256x128.v).
cd "$(dirname "$0")/../.." || exit 1
rtl=${1:-rtl}
out=build/xcheck
limit=600

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || { echo "XCHECK FAIL $tool not found"; exit 1; }
done
for file in $rtl/shuf.v $rtl/model/fakeram_256x128.v; do
    [ -f $file ] || { echo "XCHECK FAIL $file not found"; exit 1; }
done
iverilog -V 2>&1 | head -n 1
mkdir -p $out || exit 1
rm -f $out/shuf_xcheck_tb.vvp $out/run.log

# build
if ! iverilog -g2012 -Wall -Wno-timescale -Wno-implicit-dimensions -s shuf_xcheck_tb -o $out/shuf_xcheck_tb.vvp \
        tests/xcheck/shuf_xcheck_tb.v $rtl/*.v $rtl/model/fakeram_256x128.v > $out/build.log 2>&1; then
    tail -30 $out/build.log
    echo "XCHECK FAIL build"
    exit 1
fi

# run
timeout $limit vvp -n $out/shuf_xcheck_tb.vvp > $out/run.log 2>&1
status=$?
cat $out/run.log
if [ $status -eq 124 ]; then
    echo "XCHECK FAIL time-out after $limit s"
    exit 1
fi
# Icarus reports a failed RTL assertion as ERROR and carries on.
if grep -q '^ERROR' $out/run.log; then
    echo "XCHECK FAIL RTL assertion, first at $(grep -m1 '^ERROR' $out/run.log)"
    exit 1
fi
if [ $status -ne 0 ] || [ "$(grep -c '^XCHECK PASS' $out/run.log)" -ne 1 ] || grep -q '^XCHECK FAIL' $out/run.log; then
    grep -q '^XCHECK FAIL' $out/run.log || echo "XCHECK FAIL simulator exit status $status"
    exit 1
fi
exit 0
