#!/bin/bash
# Scan shift through every chain of one level, on the netlist written from its
# placed or routed database. Usage: run.sh engine|top [placed|routed]
set -u
cd "$(dirname "$0")/../.."

level=$1
stage=${2:-placed}
build=build/scan/$level-$stage
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build

case $level in
  engine)
    placed=build/kampar_engine/5_place.odb
    routed=build/kampar_engine/6_final.odb
    report=build/kampar_engine/logs/4_gpl.log
    define=
    stubs=tests/scan/macro_stubs.sv
    ;;
  top)
    placed=build/kampar_edt/3_3_detail_place.odb
    routed=build/kampar_edt/6_final.odb
    report=build/kampar_edt/reports/scan_chains.txt
    define=-DSCAN_TOP
    stubs="tests/scan/macro_stubs.sv tests/scan/engine_stub.sv"
    ;;
  *)
    echo "usage: $0 engine|top [placed|routed]"
    exit 2
    ;;
esac
case $stage in
  placed) database=$placed ;;
  routed) database=$routed ;;
  *)
    echo "usage: $0 engine|top [placed|routed]"
    exit 2
    ;;
esac
for input in $database $report $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v; do
  if [ ! -f $input ]; then
    echo "scan $level: FAIL, $input is missing"
    exit 1
  fi
done

# chain lengths as the flow reported them
if [ $level = engine ]; then
  lengths=$(sed -n 's/^scan: chain \([0-9]*\) .*, \([0-9]*\) flops$/+length\1=\2/p' $report)
else
  lengths=$(sed -n 's/^chain *\([0-9]*\) [a-z_]* *\([0-9]*\) flops.*/+length\1=\2/p' $report)
fi
if [ $(echo $lengths | wc -w) -ne 4 ]; then
  echo "scan $level: FAIL, $report does not list four chains"
  exit 1
fi

# Every flop model gets a 0.1 ns clock-to-Q delay. With zero delay, a flop
# that sits behind more clock buffers or a clock gate than the flop before it
# samples that flop's new Q, and the chain loses a bit.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #0.1 (int_fwire_IQN, int_fwire_IQ);/' \
    $cells/sg13g2_stdcell.v > $build/cells.v

simulate() {
  local name=$1 cut=$2
  shift 2
  env SCAN_DB=$database SCAN_NETLIST=$build/$name.v SCAN_CUT=$cut \
    openroad -no_init -no_splash -threads 2 -exit tests/scan/write_netlist.tcl > $build/$name.netlist.log 2>&1 \
    || { tail -5 $build/$name.netlist.log; return 1; }
  grep "^scan:" $build/$name.netlist.log
  iverilog -g2012 $define -o $build/$name.vvp -s scan_tb $cells/sg13g2_udp.v $build/cells.v \
    $stubs $build/$name.v tests/scan/scan_tb.sv > $build/$name.build.log 2>&1 \
    || { grep -v "^.*sorry: ifnone" $build/$name.build.log | tail -20 $build/$name.build.log; return 1; }
  vvp -n $build/$name.vvp $lengths "$@" > $build/$name.log 2>&1
  grep -E "^(chain|ERROR|SCAN)" $build/$name.log | head -20
  grep -q "^SCAN SHIFT PASS" $build/$name.log
}

echo "scan $level: chains of $database, lengths $(echo $lengths | tr -d +)"
simulate shift 0
normal=$?

echo "scan $level: the same netlist with one chain link cut, which must fail"
simulate cut 1
cut=$?

status=0
if [ $normal -ne 0 ]; then
  echo "scan $level: FAIL"
  status=1
fi
if [ $cut -eq 0 ]; then
  echo "scan $level: the run with a cut chain passed, so the test cannot fail"
  status=1
fi
[ $status -eq 0 ] && echo "scan $level: PASS (and fails as expected with a cut chain)"
exit $status
