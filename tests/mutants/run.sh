#!/bin/bash
# Mutants 21, 26 and 98 of release 1.4 against the design, by their output traces.
# Run from the repository root after make power-src. Usage: tests/mutants/run.sh [RUN..]
# A RUN is a bench test (workload, resets, ...) or m17-POINT[-BISTVALUE] for a BIST started with test_mode
# high (points A to D and none, as in tests/mutant17). Without arguments every run below is made.
set -u
root=$PWD
source_dir=build/e64/power/src
out=build/e64/power/mutants
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
jobs=2
threads=2
variants="design mutant21 mutant26 mutant98 control21"
runs=${*:-"workload regs tracker model_sweep delay ppm_100 ppm_-100 fullscale avg_busy bist resets spi_reset \
m17-none m17-A m17-B m17-C m17-D m17-A-3 m17-D-3"}

test -f $source_dir/tb/evaporite_tb.sv || { echo "MUTANTS FAIL: $source_dir is missing: run make power-src first"; exit 1; }

# copies
rm -rf $out && mkdir -p $out/runs
for variant in $variants; do
  cp -r $source_dir $out/$variant
  patches="tests/mutant17/bench.patch tests/mutants/bench_background.patch"
  [ $variant = design ] || patches="$patches tests/mutants/$variant.patch"
  for patch in $patches; do
    log=$out/$variant-$(basename $patch .patch).log
    patch -d $out/$variant -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $PWD/$patch > $log 2>&1 \
      || { cat $log; echo "MUTANTS FAIL: $patch does not apply to the $variant copy"; exit 1; }
    if grep -E -i "offset|fuzz|reversed|ignored|hunk .*failed" $log; then
      echo "MUTANTS FAIL: $patch does not apply exactly to the $variant copy"; exit 1
    fi
  done
done

# one simulation in a folder of its own
simulate() {
  local variant=$1 run=$2 folder=$out/runs/$1-$2 copy=$PWD/$out/$1 plusargs
  case $run in
    m17-*) set -- $(echo $run | tr - ' ')
           plusargs="+test=m17 +m17 +m17_point=$2 +m17_end=40000 +m17_bist=${3:-1}" ;;
    ppm_*) plusargs="+test=ppm +ppm=${run#ppm_} +port_trace=ports.trace" ;;
    *)     plusargs="+test=$run +port_trace=ports.trace" ;;
  esac
  mkdir -p $folder && ln -s $copy/tests $folder/tests
  local start=$(date +%s.%N) status=0
  ( cd $folder && timeout 900 $root/tools/gate_sim.sh evaporite_tb cache $threads \
      $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
      $kit/sg13g2_io/verilog/sg13g2_io.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
      $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
      $copy/rtl/evaporite_pkg.sv $(ls $copy/rtl/*.sv | grep -v /evaporite_pkg.sv) $copy/tb/evaporite_tb.sv \
      $root/tests/mutants/port_trace.sv $root/tests/mutants/activity.sv \
      $plusargs +case_set=lanes32 > sim.log 2>&1 ) || status=$?
  echo "$status $(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }")" > $folder/exit_status
  rm -rf $folder/cache
}

count=0
for run in $runs; do
  for variant in $variants; do
    simulate $variant $run &
    count=$((count + 1))
    [ $((count % jobs)) -eq 0 ] && wait
  done
done
wait

# comparison
# A bench run must pass on the design. A run with test_mode high may end with errors, but only with the SRAM
# wrappers' assertion on accesses next to a change of bist_en, as in tests/mutant17. The control is only
# compared, since its drain assertion fires in every run.
failed=0
for run in $runs; do
  design=$out/runs/design-$run
  case $run in
    m17-*) judged=1
           for variant in design mutant21 mutant26 mutant98; do
             others=$(grep -E "ERROR|Error|FATAL" $out/runs/$variant-$run/sim.log | grep -v "access next to a change of bist_en" \
                      | grep -v "^ *Time:" | head -3)
             if [ -n "$others" ] || ! grep -q "M17 DONE" $out/runs/$variant-$run/sim.log; then
               echo "MUTANTS FAIL: $variant at $run cannot be judged: ${others:-no M17 DONE}"; judged=0; failed=1
             fi
           done
           [ $judged = 1 ] || continue ;;
    *)     if ! grep -q "^BENCH PASS" $design/sim.log; then
             echo "MUTANTS FAIL: the design fails $run: $(grep -m1 'BENCH FAIL' $design/sim.log)"; failed=1; continue
           fi ;;
  esac
  echo "$run: design exit $(cut -d' ' -f1 $design/exit_status), $(cut -d' ' -f2 $design/exit_status) s, $(wc -l < $design/ports.trace) changes; $(grep 'MUTANT ACTIVITY' $design/sim.log | sed 's/MUTANT ACTIVITY: //')"
  for variant in mutant21 mutant26 mutant98 control21; do
    line=$(cmp $design/ports.trace $out/runs/$variant-$run/ports.trace 2>&1 | sed -n 's/.* line \([0-9]*\).*/\1/p')
    verdict=identical; [ -n "$line" ] && verdict="differs from line $line"
    cmp -s $design/ports.trace $out/runs/$variant-$run/ports.trace || [ -n "$line" ] || verdict="differs (length)"
    echo "  $variant: $verdict, exit $(cut -d' ' -f1 $out/runs/$variant-$run/exit_status), $(cut -d' ' -f2 $out/runs/$variant-$run/exit_status) s"
    case $variant in
      control21) ;;
      *) [ "$verdict" = identical ] || failed=1 ;;
    esac
  done
done

# The control must differ where the bench runs the workload.
if echo " $runs " | grep -q " workload " && cmp -s $out/runs/design-workload/ports.trace $out/runs/control21-workload/ports.trace; then
  echo "MUTANTS FAIL: the control's workload trace equals the design's"; failed=1
fi

if [ $failed = 0 ]; then echo "MUTANTS PASS: mutants 21, 26 and 98 give the design's output trace in every run"
else echo "MUTANTS FAIL"; exit 1; fi
