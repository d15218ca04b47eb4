#!/usr/bin/env python3
# Top-level pin order from the interface

import argparse
import json
from pathlib import Path

import layout_data as data


def bits(name, lsb, width):
    return [f"{name}[{bit}]" for bit in range(lsb, lsb + width)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    package = data.read_package(args.package)

    slots = package["SLOTS"]
    dec_slot = package["DEC_SLOT_W"]
    dsp_slot = package["DSP_SLOT_W"]
    parity_lsb = slots * dec_slot
    print(f"pin_order: {slots} slots of {dec_slot} decode and {dsp_slot} dispatch bits, "
          f"{package['ISSUE_LANES']} issue and {package['COMMIT_LANES']} commit lanes")

    # Each slot's decode and dispatch bits under its column of the allocation block
    columns = [bits("dec_group", slot * dec_slot, dec_slot) + bits("dsp_group", slot * dsp_slot, dsp_slot)
               for slot in range(slots)]

    # Handshakes next to their buses, tags in the middle at the root of the broadcast trunk
    decode_control = ["dec_valid", "dec_ready"] + bits("dec_group", parity_lsb, package["DEC_PARITY_W"])
    branch = ["bru_valid", "bru_mispredict"] + bits("bru_ckpt", 0, package["CKPT_W"])
    middle = (decode_control + branch
              + bits("iss_tag", 0, package["ISS_W"])
              + ["core_clk", "rst_core_n"]
              + bits("cmt_prev", 0, package["CMT_W"]) + ["cmt_flush"]
              + ["dsp_valid", "dsp_ready"])
    half = slots // 2
    south = [pin for column in columns[:half] for pin in column] + middle + [pin for column in columns[half:] for pin in column]

    # Register port at the south end of the west edge, scan above it
    west = (["reg_clk", "rst_reg_n", "rp_req", "rp_ack", "rp_write"]
            + bits("rp_addr", 0, package["RP_ADDR_W"])
            + bits("rp_wdata", 0, package["RP_DATA_W"])
            + bits("rp_rdata", 0, package["RP_DATA_W"])
            + ["scan_en", "scan_mode"]
            + [pin for chain in range(package["TOP_SCAN_CHAINS"]) for pin in (f"scan_in[{chain}]", f"scan_out[{chain}]")])

    if len(set(south + west)) != len(south) + len(west):
        raise SystemExit("error: a pin is listed twice")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps({"south": south, "west": west}, indent=1) + "\n")
    print(f"pin_order: {len(south)} pins on the south edge, {len(west)} on the west edge, wrote {args.out}")


if __name__ == "__main__":
    main()
