#!/bin/sh
# Hand-off SDC of a mode against the project's constraints, on the final netlist at SS
#   scripts/handoff_sdc_check.sh MODE SDC OUT_DIR
# DB, NETLIST and SPEF may be set (default build/pnt_top/final.odb, final.v and route.spef).

if [ $# -ne 3 ]; then
  echo "usage: scripts/handoff_sdc_check.sh MODE SDC OUT_DIR"
  exit 1
fi
mode=$1
mkdir -p "$3"
export CHECK_MODE=$mode CHECK_SDC=$2 CHECK_DIR=$3
export CHECK_DB=${DB:-build/pnt_top/final.odb} CHECK_NETLIST=${NETLIST:-build/pnt_top/final.v}
export CHECK_SPEF=${SPEF:-build/pnt_top/route.spef}
log=$CHECK_DIR/${mode}_sdc

rm -f "${log}_project.tsv" "$log.rpt"
CHECK_SIDE=project openroad -no_init -exit -threads "${FLOW_THREADS:-2}" scripts/handoff_sdc_check.tcl > "${log}_project.log" 2>&1
if ! grep -q "^project side: " "${log}_project.log"; then
  tail -n 5 "${log}_project.log"
  echo "SDC CHECK FAIL $mode: the project side did not finish, see ${log}_project.log"
  exit 1
fi

CHECK_SIDE=handoff sta -no_init -exit scripts/handoff_sdc_check.tcl > "${log}_handoff.log" 2>&1
if grep -q "^SDC CHECK PASS" "${log}_handoff.log"; then
  tail -n 1 "${log}_handoff.log"
  exit 0
fi
tail -n 5 "${log}_handoff.log"
[ -f "$log.rpt" ] && cat "$log.rpt"
echo "SDC CHECK FAIL $mode: see ${log}_handoff.log"
exit 1
