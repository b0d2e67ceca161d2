#!/usr/bin/env python3
"""Writes a DEF of bare scan chains of given lengths, as a bad input for the floorplan check's chain items."""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--lengths", required=True, help="comma-separated flop counts of chains 0 to 8; the last is on clk_fabric")
parser.add_argument("--die", default="2426.88,1530.90")
args = parser.parse_args()

lengths = [int(value) for value in args.lengths.split(",")]
width, height = (round(float(value) * 1000) for value in args.die.split(","))
chains = [[f"chain{index}_flop{position}" for position in range(length)] for index, length in enumerate(lengths)]
clock_of = {index: "clk_fabric" if index == len(lengths) - 1 else "clk_core" for index in range(len(lengths))}

print("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN ptk ;\nUNITS DISTANCE MICRONS 1000 ;")
print(f"DIEAREA ( 0 0 ) ( {width} {height} ) ;")

flops = [flop for chain in chains for flop in chain]
print(f"COMPONENTS {len(flops)} ;")
for number, flop in enumerate(flops):
    x = 20000 + (number % 400) * 5760
    y = 20000 + (number // 400) * 3780
    print(f"    - {flop} sg13g2_sdfrbpq_1 + PLACED ( {x} {y} ) N ;")
print("END COMPONENTS")

ports = [f"scan_in[{index}]" for index in range(len(lengths))] + [f"scan_out[{index}]" for index in range(len(lengths))]
print(f"PINS {len(ports) + 2} ;")
for number, port in enumerate(ports):
    print(f"    - {port} + NET {port} + DIRECTION {'INPUT' if port.startswith('scan_in') else 'OUTPUT'} + USE SIGNAL\n"
          f"      + PORT\n        + LAYER Metal3 ( -360 -100 ) ( 360 100 )\n        + PLACED ( 360 {300000 + number * 5040} ) N ;")
for number, port in enumerate(("clk_core", "clk_fabric")):
    print(f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL\n"
          f"      + PORT\n        + LAYER Metal4 ( -100 -360 ) ( 100 360 )\n        + PLACED ( {1000000 + number * 20000} 360 ) N ;")
print("END PINS")

nets = []
for clock in ("clk_core", "clk_fabric"):
    loads = " ".join(f"( {flop} CLK )" for index, chain in enumerate(chains) if clock_of[index] == clock for flop in chain)
    nets.append(f"    - {clock} ( PIN {clock} ) {loads} + USE CLOCK ;")
for index, chain in enumerate(chains):
    nets.append(f"    - scan_in[{index}] ( PIN scan_in[{index}] ) ( {chain[0]} SCD ) + USE SIGNAL ;")
    for position, flop in enumerate(chain[:-1]):
        nets.append(f"    - chain{index}_net{position} ( {flop} Q ) ( {chain[position + 1]} SCD ) + USE SIGNAL ;")
    nets.append(f"    - scan_out[{index}] ( {chain[-1]} Q ) ( PIN scan_out[{index}] ) + USE SIGNAL ;")
print(f"NETS {len(nets)} ;")
print("\n".join(nets))
print("END NETS\nEND DESIGN")
