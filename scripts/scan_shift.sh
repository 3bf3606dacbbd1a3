#!/bin/bash
# ----------------------------------------------------------------------------
# scan_shift.sh  Gate-level shift test of the scan chains
# ----------------------------------------------------------------------------
# Usage: scripts/scan_shift.sh [DB [WORK [PARTITION_NETLIST]]]
# DB defaults to build/shuf_port/place.odb and WORK to build/scan_shift/run.
# With PARTITION_NETLIST, DB is the top, and the chains that pass through
# the partitions are simulated on that netlist.
# The exit status is 0 only if every chain shifts at its traced length.
set -u
cd "$(dirname "$0")/.."
db=${1:-build/shuf_port/place.odb}
work=${2:-build/scan_shift/run}
partition_netlist=${3:-}
threads=4
limit=1800

fail() {
    echo "scan shift: FAIL ($1)"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in openroad iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "no $tool on the path"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=()
for group in AO INVBUF OA SEQ SIMPLE; do
    file=$(ls $models/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -n 1)
    [ -r "$file" ] || fail "no $group cell models in $models"
    cells+=("$file")
done
[ -r "$db" ] || fail "cannot read $db"
if [ -n "$partition_netlist" ]; then
    [ -r "$partition_netlist" ] || fail "cannot read $partition_netlist"
    lefs=()
    for file in asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a; do
        [ -r "$FLOW_HOME/platforms/asap7/lef/$file.lef" ] || fail "no $file.lef"
        lefs+=("$FLOW_HOME/platforms/asap7/lef/$file.lef")
    done
    sram=rtl/model/fakeram_256x128.v
    [ -r $sram ] || fail "cannot read $sram"

    # The top's core_clk run takes well over an hour on one core.
    limit=21600
fi
rm -rf "$work"
mkdir -p "$work" || fail "cannot write $work"
start=$SECONDS

# ----------------------------------------------------------------------------
# Netlist and chain trace
# ----------------------------------------------------------------------------
# The partition's chains first, traced on the netlist that is simulated
if [ -n "$partition_netlist" ]; then
    partition=$(awk '$1 == "module" { print $2; exit }' "$partition_netlist")
    mkdir -p "$work/partition"
    SCAN_NETLIST=$(realpath "$partition_netlist") SCAN_DESIGN=$partition SCAN_LEFS="${lefs[*]}" \
        SCAN_OUT=$(realpath "$work/partition") \
        timeout $limit openroad -no_init -no_splash -exit -threads $threads scripts/scan_chains.tcl \
        > "$work/partition/trace.log" 2>&1 || { tail -n 20 "$work/partition/trace.log"; fail "partition chain trace"; }
    grep "^scan_chains:" "$work/partition/trace.log" | sed "s/^scan_chains:/scan_chains: $partition/"
    export SCAN_PARTITION=$partition SCAN_PARTITION_CHAINS=$(realpath "$work/partition/chains.txt")
fi

SCAN_DB=$(realpath "$db") SCAN_OUT=$(realpath "$work") \
    timeout $limit openroad -no_init -no_splash -exit -threads $threads scripts/scan_chains.tcl \
    > "$work/trace.log" 2>&1 || { tail -n 20 "$work/trace.log"; fail "chain trace"; }
grep "^scan_chains:" "$work/trace.log"
[ -s "$work/chains.txt" ] || fail "no chains traced"

# The simulation models exist in RVT only, and the flavours share one
# function, so every cell is simulated as its RVT twin.
sed -E 's/_ASAP7_75t_(L|SL|R)\b/_ASAP7_75t_R/g' "$work/netlist.v" > "$work/netlist_rvt.v" \
    || fail "netlist"
sources=("$work/netlist_rvt.v")
defines=()
if [ -n "$partition_netlist" ]; then
    sed -E 's/_ASAP7_75t_(L|SL|R)\b/_ASAP7_75t_R/g' "$partition_netlist" > "$work/partition/netlist_rvt.v" \
        || fail "partition netlist"
    sources+=("$work/partition/netlist_rvt.v" $sram)
    defines=(-DTOP_LEVEL)
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
timeout $limit iverilog -o "$work/scan_shift.vvp" -s scan_shift_tb "${defines[@]}" \
    tests/scan/scan_shift_tb.v "${sources[@]}" "${cells[@]}" \
    > "$work/build.log" 2>&1 || { grep -v "sorry: ifnone" "$work/build.log" | tail -n 20; fail "build"; }

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
# Only the clocks of a run's chains toggle. The chains are shared among up
# to three runs by length, the longest first into the lightest run.
count=$(wc -l < "$work/chains.txt")
planned=6
[ -z "$partition_netlist" ] || planned=51
[ "$count" -eq "$planned" ] || fail "$count chains traced, $planned planned"
plusargs=$(awk '{printf "+length%d=%d +inversions%d=%d ", $1, $2, $1, $3}' "$work/chains.txt")
masks=$(sort -k2,2nr "$work/chains.txt" | awk -v count=$count -v runs=$((threads - 1)) '
    { best = 0
      for (run = 1; run < runs; run++) if (load[run] < load[best]) best = run
      load[best] += ($2 > 0 ? $2 : 1)
      member[best] = member[best] " " $1 }
    END { for (run = 0; run < runs; run++) if (member[run] != "") {
              mask = ""
              for (chain = count - 1; chain >= 0; chain--) mask = mask (index(member[run] " ", " " chain " ") ? "1" : "0")
              print mask } }')

# At the top, core_clk reaches every partition, so its ten chains share one
# run and every other chain goes to a second. The two runs follow each
# other, since each holds the whole design in memory. A chain that the trace
# could not follow fails without a run.
if [ -n "$partition_netlist" ]; then
    masks=$(awk -v count=$count '
        $2 >= 0 { member[$4 == "core_clk"] = member[$4 == "core_clk"] " " $1 }
        END { for (run = 1; run >= 0; run--) if (member[run] != "") {
                  mask = ""
                  for (chain = count - 1; chain >= 0; chain--) mask = mask (index(member[run] " ", " " chain " ") ? "1" : "0")
                  print mask } }' "$work/chains.txt")
fi

pids=()
status=0
for mask in $masks; do
    timeout $limit vvp -n "$work/scan_shift.vvp" $plusargs +chains=$mask > "$work/shift_$mask.log" 2>&1 &
    if [ -n "$partition_netlist" ]; then
        wait $! || status=1
    else
        pids+=($!)
    fi
done
for pid in "${pids[@]}"; do
    wait $pid || status=1
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Each chain must be clocked by exactly its planned clock. At the top, the
# partitions' chains come first, six each, with the partition's own clocks
# behind its pN_ prefix, and the top's three follow.
expected_clock() {
    local chain=$1 partition_clocks=(core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3)
    if [ -z "$partition_netlist" ]; then
        echo "${partition_clocks[$chain]:-none}"
    elif [ "$chain" -lt 48 ]; then
        local clock=${partition_clocks[$((chain % 6))]}
        [ "$clock" = core_clk ] && echo core_clk || echo "p$((chain / 6))_$clock"
    else
        local top_clocks=(core_clk core_clk ring_clk)
        echo "${top_clocks[$((chain - 48))]:-none}"
    fi
}

failed=0
[ $status -eq 0 ] || { echo "scan shift: a simulation run stopped or timed out"; failed=1; }
if grep -h -e "^ERROR" -e "^VVP error" "$work"/shift_*.log; then
    failed=1
fi
while read -r chain length inversions clocks first last; do
    line=$(grep -h "^chain $chain " "$work"/shift_*.log)
    case "$line" in
        *PASS) ;;
        "")    line="chain $chain  length $length  no result  FAIL"; failed=1 ;;
        *)     failed=1 ;;
    esac
    echo "$line" | sed "s/^chain $chain /chain $chain  $clocks /"
    expected=$(expected_clock $chain)
    if [ "$clocks" != "$expected" ]; then
        echo "chain $chain  clocked by $clocks, planned $expected  FAIL"
        failed=1
    fi
done < "$work/chains.txt"

elapsed=$((SECONDS - start))
if [ $failed -eq 0 ]; then
    echo "scan shift: PASS ($count chains of $db, ${elapsed} s)"
else
    echo "scan shift: FAIL ($db, ${elapsed} s, logs in $work)"
    exit 1
fi
