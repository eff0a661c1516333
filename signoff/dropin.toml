# DROP-IN CHECK OF RELEASE 2.0
# The sign-off's frozen check of release 2.0's final layout against release
# 1.3's final DEF, rebuilt from its tag into the folder that DROPIN_BUILD
# names (make dropin): the outline, every pin's layer, shape and place, and
# the pin order must be release 1.3's. Run on its own, with its own --out.
include = "signoff/woodpecker_tsr.toml"
name = "woodpecker_tsr"

[vars]
release_1_3 = "build/release_1_3"

[frozen]
start = "$release_1_3/metal/results/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.0 is a drop-in speed grade of release 1.3: same outline, pins and pin order"
