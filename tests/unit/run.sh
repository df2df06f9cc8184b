#!/bin/sh
# runs every unit bench in Icarus; a bench passes only on its closing line with 0 failed
set -u
cd "$(dirname "$0")/../.."

OUT=${BUILD:-build}/unit
mkdir -p "$OUT"
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
CELLS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
SRAM="$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
GATE="rtl/tcf_clock_gate.v"
CROSS="rtl/tcf_sync.v rtl/tcf_reset_sync.v $GATE rtl/tcf_async_fifo.v"
DATAPATH="rtl/tcf_deskew_channel.v rtl/tcf_deskew.v rtl/tcf_glitch_channel.v rtl/tcf_glitch.v rtl/tcf_compressor.v $GATE"

passed=0
failed=0

bench() {
  name=$1
  shift
  if ! iverilog -g2012 -DFUNCTIONAL -o "$OUT/$name.vvp" "$@" $CELLS > "$OUT/$name.compile.log" 2>&1; then
    echo "FAIL $name: compile (see $OUT/$name.compile.log)"
    failed=$((failed + 1))
    return
  fi
  timeout 300 vvp -n "$OUT/$name.vvp" > "$OUT/$name.log" 2>&1
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$OUT/$name.log" | tail -1)
  case "$line" in
    *" 0 failed")
      echo "PASS $name: $line"
      passed=$((passed + 1))
      ;;
    "")
      echo "FAIL $name: no closing line (see $OUT/$name.log)"
      failed=$((failed + 1))
      ;;
    *)
      echo "FAIL $name: $line"
      failed=$((failed + 1))
      ;;
  esac
}

bench fifo_sample tests/unit/tb_tcf_async_fifo.v $CROSS
bench fifo_record -P tb_tcf_async_fifo.WIDTH=64 -P tb_tcf_async_fifo.ADDR_BITS=2 \
  -P tb_tcf_async_fifo.WRITE_PERIOD=7.5 -P tb_tcf_async_fifo.READ_PERIOD=10.0 tests/unit/tb_tcf_async_fifo.v $CROSS
bench drain tests/unit/tb_tcf_drain.v $CROSS rtl/tcf_drain.v
bench record_buffer tests/unit/tb_tcf_record_buffer.v rtl/tcf_record_buffer.v rtl/tcf_mbist.v rtl/tcf_sram.v $GATE $SRAM
bench mbist tests/unit/tb_tcf_mbist.v rtl/tcf_mbist.v $GATE
for depth in 32 48; do
  bench datapath_$depth -s tb_tcf_datapath -P tb_tcf_datapath.DESKEW_DEPTH=$depth tests/unit/tb_tcf_datapath.v $DATAPATH
  bench spi_regs_$depth -P tb_tcf_spi_regs.DESKEW_DEPTH=$depth tests/unit/tb_tcf_spi_regs.v rtl/tcf_spi.v rtl/tcf_regs.v \
    rtl/tcf_sync.v rtl/tcf_reset_sync.v $GATE
done

echo "unit: $passed passed, $failed failed"
test "$failed" -eq 0
