# ============================================================================
# test_chain_fmt_rtl.py : packet payloads against fmt_product and fmt_series
# ============================================================================

import shutil
import subprocess
from pathlib import Path

import numpy as np
import pytest

from rsp import chain, converter, frontend, packets

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "model-chain" / "fmt_rtl"
GATES = 100
MASK = 0b1011
FIRST, LAST = 2, 98

# Records enter one at a time with the descriptor of their dwell ahead of
# them, taps one every fourth cycle. Every FIFO word and every committed
# packet's info is written out.
BENCH = r"""
`timescale 1ns / 1ps

module tb_fmt_model;

  logic clk = 1'b0, rst = 1'b1;
  always #5.5555 clk = ~clk;

  logic          pr_valid = 1'b0, pr_ready, pr_trip = 1'b0, pr_last = 1'b0;
  logic [10:0]   pr_gate = '0;
  logic [127:0]  pr_field = '0;
  logic          dwell_valid = 1'b0;
  logic [15:0]   dwell_number = '0, dwell_azimuth = '0, dwell_elevation = '0;
  logic [7:0]    dwell_flags = '0;
  logic          product_valid, product_commit;
  logic [31:0]   product_data;
  logic [143:0]  product_info;

  logic          ts_valid = 1'b0, ts_pulse_end = 1'b0;
  logic [35:0]   ts_word = '0;
  logic [1:0]    ts_stream = '0;
  logic [10:0]   ts_gate = '0;
  logic [5:0]    ts_pulse = '0;
  logic [15:0]   ts_dwell = '0;
  logic          series_valid, series_commit, series_abort;
  logic [35:0]   series_data;
  logic [143:0]  series_info;
  logic [15:0]   series_dropped;

  fmt_product products (
    .clk, .rst, .enable (1'b1), .pr_valid, .pr_ready, .pr_trip, .pr_gate, .pr_last, .pr_field,
    .dwell_valid, .dwell_number, .dwell_azimuth, .dwell_elevation, .dwell_flags,
    .wr_valid (product_valid), .wr_ready (1'b1), .wr_data (product_data), .wr_commit (product_commit),
    .wr_info (product_info), .wr_info_ready (1'b1)
  );

  fmt_series series (
    .clk, .rst, .enable (1'b1), .stream_mask (4'(MASK_VALUE)), .gate_first (11'(FIRST_VALUE)),
    .gate_last (11'(LAST_VALUE)), .ts_valid, .ts_word, .ts_stream, .ts_gate, .ts_pulse, .ts_dwell,
    .ts_pulse_end, .wr_valid (series_valid), .wr_ready (1'b1), .wr_data (series_data),
    .wr_commit (series_commit), .wr_abort (series_abort), .wr_info (series_info),
    .wr_info_ready (1'b1), .status_dropped (series_dropped)
  );

  integer product_file, series_file;
  bit ready_now;

  initial begin
    #20ms;
    $fatal(1, "formatter bench timed out");
  end

  always @(posedge clk) begin
    if (!rst && product_valid)  $fwrite(product_file, "W %h\n", product_data);
    if (!rst && product_commit) $fwrite(product_file, "I %h\n", product_info);
    if (!rst && series_valid)   $fwrite(series_file, "W %h\n", series_data);
    if (!rst && series_commit)  $fwrite(series_file, "I %h\n", series_info);
    if (!rst && series_abort)   $fwrite(series_file, "A\n");
  end

  logic [159:0] events [0:16383];
  logic [71:0]  taps [0:65535];
  integer event_count, tap_count;

  initial begin
    if (!$value$plusargs("events=%d", event_count)) $fatal(1, "no +events");
    if (!$value$plusargs("taps=%d", tap_count)) $fatal(1, "no +taps");
    $readmemh("events.hex", events);
    $readmemh("taps.hex", taps);
    product_file = $fopen("rtl_products.txt", "w");
    series_file  = $fopen("rtl_series.txt", "w");
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);

    // Inputs change at the falling edge, so the formatters see them settled.
    fork
      begin
        // {2'b01, 86'b0, number, azimuth, elevation, flags} or {2'b10, 16'b0, last, trip, gate, field}
        for (int k = 0; k < event_count; k++) begin
          @(negedge clk);
          if (events[k][159:158] == 2'b01) begin
            {dwell_number, dwell_azimuth, dwell_elevation, dwell_flags} = events[k][55:0];
            dwell_valid = 1'b1;
            @(negedge clk);
            dwell_valid = 1'b0;
          end else begin
            {pr_last, pr_trip, pr_gate, pr_field} = events[k][140:0];
            pr_valid = 1'b1;
            do begin
              #1;
              ready_now = pr_ready;
              @(negedge clk);
            end while (!ready_now);
            pr_valid = 1'b0;
          end
        end
      end
      begin
        // {ts_pulse_end, ts_word, ts_stream, ts_gate, ts_pulse, ts_dwell}
        for (int k = 0; k < tap_count; k++) begin
          @(negedge clk);
          {ts_pulse_end, ts_word, ts_stream, ts_gate, ts_pulse, ts_dwell} = taps[k][71:0];
          ts_valid = 1'b1;
          @(negedge clk);
          ts_valid = 1'b0;
          repeat (2) @(negedge clk);
        end
      end
    join
    repeat (2000) @(posedge clk);
    $fclose(product_file);
    $fclose(series_file);
    $finish;
  end

endmodule
"""


def setup(decimation=10, bank=0):
    output = packets.OutputSettings(series_enable=True, stream_mask=MASK, gate_first=FIRST, gate_last=LAST)
    return chain.DwellSettings(frontend.SampleSettings(
        prt=4 * decimation * GATES + 800, gate_count_m1=GATES - 1, decimation=decimation, dwell_length_m1=15,
        range_zero=256, burst_start=-24, burst_length=28, burst_threshold=2000,
        nco_increment=converter.increment_for(30e6), afc_enable=True, afc_shift=1, mf_bank=bank), output=output)


@pytest.fixture(scope="module")
def result():
    rng = np.random.default_rng(9)
    settings = [setup(), setup()]
    length = sum(dwell.sample.pulses * dwell.sample.prt for dwell in settings) + 12000
    codes = (8192 + rng.normal(0, 300, (3, length))).astype(np.int64)
    return chain.run(codes, settings)


@pytest.fixture(scope="module")
def bench():
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not on PATH")
    BUILD.mkdir(parents=True, exist_ok=True)
    text = BENCH.replace("MASK_VALUE", str(MASK)).replace("FIRST_VALUE", str(FIRST)).replace("LAST_VALUE", str(LAST))
    (BUILD / "tb_fmt_model.sv").write_text(text)
    sources = [ROOT / "rtl" / "shell" / name for name in ("fmt_product.sv", "fmt_series.sv")]
    command = ["verilator", "--binary", "-j", "2", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_fmt_model", "-Mdir", str(BUILD / "obj"), "-o", "tb_fmt_model",
               str(BUILD / "tb_fmt_model.sv")] + [str(s) for s in sources]
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        pytest.fail("formatter bench does not build:\n" + built.stderr[-3000:])
    return BUILD / "obj" / "tb_fmt_model"


def packets_of(path, sample_bytes):
    """Payloads rebuilt from the FIFO words and the committed info."""
    payloads, words = [], []
    for line in path.read_text().splitlines():
        kind, *value = line.split()
        if kind == "W":
            words.append(int(value[0], 16))
        elif kind == "I":
            info = int(value[0], 16)
            header = (info >> 16).to_bytes(16, "big")
            payloads.append(header + b"".join(w.to_bytes(sample_bytes, "big") for w in words))
            words = []
        else:
            raise AssertionError(f"{path.name}: packet aborted")
    return payloads


def test_formatters_match_the_packet_model(bench, result):
    events = []
    for products in result.products:
        d = products.descriptor
        events.append(1 << 158 | d.number << 40 | d.azimuth << 24 | d.elevation << 8 | d.flags)
        gates = products.records.shape[0]
        for gate in range(gates):
            for trip in range(2):
                field = sum(int(v) << (16 * k) for k, v in enumerate(products.records[gate, trip]))
                last = int(gate == gates - 1 and trip == 1)
                events.append(2 << 158 | last << 140 | trip << 139 | gate << 128 | field)
    taps = [int(t.pulse_end) << 71 | int(t.word) << 35 | t.stream << 33 | t.gate << 22 | t.pulse << 16 | int(t.dwell)
            for t in result.corner_turn.taps]
    (BUILD / "events.hex").write_text("\n".join(f"{e:040x}" for e in events) + "\n")
    (BUILD / "taps.hex").write_text("\n".join(f"{t:018x}" for t in taps) + "\n")
    run = subprocess.run([str(bench), f"+events={len(events)}", f"+taps={len(taps)}"], cwd=BUILD,
                         capture_output=True, text=True, timeout=120)
    assert run.returncode == 0, run.stdout[-2000:] + run.stderr[-2000:]

    rtl_products = packets_of(BUILD / "rtl_products.txt", 4)
    rtl_series = packets_of(BUILD / "rtl_series.txt", 5)
    assert len(result.product_payloads) == 8 and len(result.series_payloads) == 64
    assert rtl_products == result.product_payloads
    assert rtl_series == result.series_payloads
