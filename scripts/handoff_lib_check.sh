#!/bin/sh
# Hand-off Liberty against the block's own timing on a few port paths
#   scripts/handoff_lib_check.sh MODE CORNER LIB OUT_DIR
# NETLIST and SPEF may be set (default build/pnt_top/final.v and route.spef).

if [ $# -ne 4 ]; then
  echo "usage: scripts/handoff_lib_check.sh MODE CORNER LIB OUT_DIR"
  exit 1
fi
mode=$1
corner=$2
mkdir -p "$4"
export CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_LIB=$3 CHECK_DIR=$4
export CHECK_NETLIST=${NETLIST:-build/pnt_top/final.v} CHECK_SPEF=${SPEF:-build/pnt_top/route.spef}
log=$CHECK_DIR/${mode}_$corner

# Each side needs its own session, since the model's cell and the netlist's module share a name.
rm -f "${log}_model.tsv" "$log.rpt"
CHECK_SIDE=model sta -no_init -exit scripts/handoff_lib_check.tcl > "${log}_model.log" 2>&1
if ! grep -q "^model side: " "${log}_model.log"; then
  tail -n 5 "${log}_model.log"
  echo "LIBERTY CHECK FAIL $mode $corner: the model side did not finish, see ${log}_model.log"
  exit 1
fi

CHECK_SIDE=block sta -no_init -exit scripts/handoff_lib_check.tcl > "${log}_block.log" 2>&1
if grep -q "^LIBERTY CHECK PASS" "${log}_block.log"; then
  tail -n 1 "${log}_block.log"
  exit 0
fi
tail -n 5 "${log}_block.log"
[ -f "$log.rpt" ] && cat "$log.rpt"
echo "LIBERTY CHECK FAIL $mode $corner: see ${log}_block.log"
exit 1
