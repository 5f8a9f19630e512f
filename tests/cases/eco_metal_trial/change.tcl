# Metal-only trial on island 0

# Drive a spare inverter from a spare NAND of the same island
# Both cells stay outside the design's function, so the trial changes wiring alone.
rewire_pin spare_0_nand_0/Y spare_0_trial
rewire_pin spare_0_inverter_0/A spare_0_trial
