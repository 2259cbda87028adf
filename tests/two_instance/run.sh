#!/bin/sh
# Usage: tests/two_instance/run.sh ODB WORK VIEW SPEF
# VIEW and SPEF are paths with CORNER in place of SS, TT or FF, and each late view has its early
# view beside it (_early.lib). VIEW "own" writes the views here from the netlist, and an empty SPEF
# times the netlist without parasitics.
set -u
odb=$1
work=$2
views=$3
spefs=$4
sta="sta -no_init -no_splash -exit -threads 4"
mkdir -p $work

BMD_ODB=$odb BMD_NETLIST=$work/jabugo_bmd.v openroad -no_init -no_splash -exit scripts/write_netlist.tcl \
  >$work/netlist.log 2>&1 || { cat $work/netlist.log; echo "FAIL no netlist from $odb"; exit 1; }

status=0
for corner in SS TT FF; do
  spef=$(echo "$spefs" | sed "s/CORNER/$corner/g")
  if [ -n "$spef" ] && [ ! -r "$spef" ]; then
    echo "FAIL cannot read $spef"
    status=1
    continue
  fi

  if [ "$views" = own ]; then
    view=$work/jabugo_bmd_$corner.lib
    BMD_CORNER=$corner BMD_NETLIST=$work/jabugo_bmd.v BMD_SPEF=$spef BMD_MODEL=$work/base_$corner.lib \
      BMD_FIGURES=$work/figures_$corner.txt \
      $sta scripts/timing_model.tcl >$work/view_$corner.log 2>&1 || { tail -5 $work/view_$corner.log; status=1; continue; }
    python3 scripts/timing_view.py $work/base_$corner.lib $work/figures_$corner.txt $view ${view%.lib}_early.lib \
      || { status=1; continue; }
  else
    view=$(echo "$views" | sed "s/CORNER/$corner/g")
  fi
  early=${view%.lib}_early.lib

  # Flat timing first, then the views, which are judged against it.
  channel=""
  if [ -n "$spef" ]; then
    channel=$work/channel_$corner.spef
    python3 tests/two_instance/channel_spef.py $spef $channel || { status=1; continue; }
  fi
  BMD_CORNER=$corner BMD_VIEW=flat BMD_NETLIST=$work/jabugo_bmd.v BMD_SPEF=$spef BMD_CHANNEL_SPEF=$channel \
    BMD_RESULTS=$work/flat_$corner.txt \
    $sta scripts/two_instance.tcl >$work/flat_$corner.log 2>&1 || { tail -5 $work/flat_$corner.log; status=1; continue; }
  grep -i "annotated" $work/flat_$corner.log
  if [ ! -r "$view" ] || [ ! -r "$early" ]; then
    echo "Flat slack at $corner in ps (net, check, slack, skew, from, to):"
    cat $work/flat_$corner.txt
    echo "FAIL cannot read $view and $early"
    status=1
    continue
  fi
  BMD_CORNER=$corner BMD_VIEW=model BMD_MODEL=$view BMD_MODEL_EARLY=$early BMD_FLAT=$work/flat_$corner.txt \
    BMD_RESULTS=$work/view_$corner.txt \
    $sta scripts/two_instance.tcl >$work/compare_$corner.log 2>&1 || status=1
  cat $work/compare_$corner.log
done
exit $status
