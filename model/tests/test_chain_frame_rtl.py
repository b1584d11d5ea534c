# ============================================================================
# test_chain_frame_rtl.py : frames against eth_tx_frame in Verilator
# ============================================================================

import shutil
import subprocess
from pathlib import Path

import numpy as np
import pytest

from rsp import packets
from rsp.corner_turn import Descriptor, Tap

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "model-chain" / "frame_rtl"

# The product and time-series FIFOs hold every packet from the start. The
# transmitter serves products first, so the identification follows the
# order of the two lists.
BENCH = r"""
`timescale 1ns / 1ps

module tb_frame_model;

  logic clk = 1'b0, rst = 1'b1;
  always #4.0 clk = ~clk;

  logic [143:0] product_infos [0:255];
  logic [31:0]  product_words [0:65535];
  logic [143:0] series_infos [0:255];
  logic [35:0]  series_words [0:65535];
  integer product_packets, product_total, series_packets, series_total;
  integer product_index = 0, product_pointer = 0, series_index = 0, series_pointer = 0;

  logic        product_info_ready, product_ready, series_info_ready, series_ready;
  logic        response_info_ready, response_ready;
  logic        tx_en;
  logic [7:0]  tx_data;

  wire product_info_valid = product_index < product_packets;
  wire series_info_valid  = series_index < series_packets;
  wire product_valid      = product_pointer < product_total;
  wire series_valid       = series_pointer < series_total;

  eth_tx_frame dut (
    .clk, .rst,
    .station_mac (48'h020000525350), .station_ip (32'hC0A80164), .host_port (16'd21075),
    .product_mac (48'hFFFFFFFFFFFF), .product_ip (32'hC0A80101), .product_port (16'd21076),
    .series_mac (48'hFFFFFFFFFFFF), .series_ip (32'hC0A80101), .series_port (16'd21077),
    .response_info_valid (1'b0), .response_info_ready, .response_info ('0),
    .response_valid (1'b0), .response_ready, .response_data ('0), .response_level ('0),
    .product_info_valid, .product_info_ready, .product_info (product_infos[product_index]),
    .product_valid, .product_ready, .product_data (product_words[product_pointer]),
    .product_level (11'(product_valid ? product_total - product_pointer - 1 : 0)),
    .series_info_valid, .series_info_ready, .series_info (series_infos[series_index]),
    .series_valid, .series_ready, .series_data (series_words[series_pointer]),
    .series_level (12'(series_valid ? series_total - series_pointer - 1 : 0)),
    .tx_en, .tx_data
  );

  integer frame_file;
  bit was_sending = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (product_info_valid && product_info_ready) product_index <= product_index + 1;
      if (product_valid && product_ready) product_pointer <= product_pointer + 1;
      if (series_info_valid && series_info_ready) series_index <= series_index + 1;
      if (series_valid && series_ready) series_pointer <= series_pointer + 1;
      if (tx_en) $fwrite(frame_file, "%h", tx_data);
      if (was_sending && !tx_en) $fwrite(frame_file, "\n");
      was_sending <= tx_en;
    end
  end

  initial begin
    if (!$value$plusargs("products=%d", product_packets)) $fatal(1, "no +products");
    if (!$value$plusargs("product_words=%d", product_total)) $fatal(1, "no +product_words");
    if (!$value$plusargs("series=%d", series_packets)) $fatal(1, "no +series");
    if (!$value$plusargs("series_words=%d", series_total)) $fatal(1, "no +series_words");
    $readmemh("product_infos.hex", product_infos);
    $readmemh("product_words.hex", product_words);
    $readmemh("series_infos.hex", series_infos);
    $readmemh("series_words.hex", series_words);
    frame_file = $fopen("rtl_frames.txt", "w");
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    wait (series_index == series_packets && !tx_en && series_pointer == series_total);
    repeat (100) @(posedge clk);
    $fclose(frame_file);
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "frame bench timed out");
  end

endmodule
"""


@pytest.fixture(scope="module")
def bench():
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not on PATH")
    BUILD.mkdir(parents=True, exist_ok=True)
    (BUILD / "tb_frame_model.sv").write_text(BENCH)
    sources = [ROOT / "rtl" / "shell" / name for name in ("eth_crc_pkg.sv", "eth_tx_frame.sv")]
    command = ["verilator", "--binary", "-j", "2", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_frame_model", "-Mdir", str(BUILD / "obj"), "-o", "tb_frame_model"] \
        + [str(s) for s in sources] + [str(BUILD / "tb_frame_model.sv")]
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        pytest.fail("frame bench does not build:\n" + built.stderr[-3000:])
    return BUILD / "obj" / "tb_frame_model"


def payloads():
    """Product packets of 1, 3 and 64 records, time-series packets of 1 to 288 samples."""
    rng = np.random.default_rng(3)
    descriptor = Descriptor(0x8001, 199, 63, 0xFFFF, 0x1234, 0x3F)
    records = rng.integers(0, 1 << 16, (131, 2, 8))
    products = packets.product_packets([(descriptor, records[:1]), (descriptor, records[:3]),
                                        (descriptor, records)])
    taps = []
    for pulse, count in enumerate((1, 2, 11, 300)):
        for sample in range(count):
            word = int(rng.integers(0, 1 << 36))
            taps.append(Tap(word, sample % 4, sample // 4, pulse, 0xBEEF, sample == count - 1))
    series = packets.series_packets(taps, lambda dwell: packets.OutputSettings(series_enable=True))
    return products, series


def info_and_words(payload, sample_bytes):
    header = int.from_bytes(payload[:16], "big")
    body = payload[16:]
    words = [int.from_bytes(body[k:k + sample_bytes], "big") for k in range(0, len(body), sample_bytes)]
    size = len(body) if sample_bytes == 4 else len(words)
    return header << 16 | size, words


def test_frames_match_the_frame_model(bench):
    products, series = payloads()
    assert [len(p) for p in products] == [32, 32, 64, 64, 1040, 1040, 1040, 1040, 64, 64]
    assert [len(p) for p in series] == [21, 26, 71, 16 + 5 * 288, 16 + 5 * 12]
    files = {}
    for name, group, size in (("product", products, 4), ("series", series, 5)):
        infos, words = [], []
        for payload in group:
            info, body = info_and_words(payload, size)
            infos.append(info)
            words += body
        (BUILD / f"{name}_infos.hex").write_text("\n".join(f"{i:036x}" for i in infos) + "\n")
        (BUILD / f"{name}_words.hex").write_text("\n".join(f"{w:0{2 * size}x}" for w in words) + "\n")
        files[name] = (len(infos), len(words))
    run = subprocess.run([str(bench), f"+products={files['product'][0]}", f"+product_words={files['product'][1]}",
                          f"+series={files['series'][0]}", f"+series_words={files['series'][1]}"],
                         cwd=BUILD, capture_output=True, text=True, timeout=120)
    assert run.returncode == 0, run.stdout[-2000:] + run.stderr[-2000:]

    frames = [bytes.fromhex(line) for line in (BUILD / "rtl_frames.txt").read_text().split()]
    assert len(frames) == len(products) + len(series)
    expected = [packets.product_frame(p, identification=k) for k, p in enumerate(products)]
    expected += [packets.series_frame(p, identification=len(products) + k) for k, p in enumerate(series)]
    for index, (frame, model) in enumerate(zip(frames, expected)):
        assert frame[:8] == bytes.fromhex("55555555555555d5"), f"frame {index}: preamble"
        assert frame[8:] == model, f"frame {index} differs"
