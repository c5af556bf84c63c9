# ----------------------------------------------------------------------------
# emux_ais.frozen.toml : start and exceptions of the ECO's frozen check
# ----------------------------------------------------------------------------
# Written by scripts/eco_frozen.py (make eco-frozen) from the ECO stage's
# record of the cells it changed. Do not edit by hand.

[frozen]
start  = "build/emux/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_08952_",
  "_09121_",
  "_09122_",
  "_09124_",
  "_09125_",
  "_09126_",
]
reason = "6 start cells of the old cones of the changed registers were swept when the patched cones replaced them, 0 were taken out and 0 moved by the ECO's repairs, and the 0 new flip-flops join the clock tree"
