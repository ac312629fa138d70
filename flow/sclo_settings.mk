# SPARE GATES OF THE METAL-ONLY ECO
# The new term is the old next state NOR the CAP term, inverted into the
# register, from the spare groups of release 1.1. A term copy that gains the
# NOR gate's input stays within the fanout limit of the kit's Liberty. The
# new wiring stays on Metal2 and Metal3, and only spares whose tie nets reach
# no higher are taken, so that Via3 and the layers above keep their masks.
SCLO_SETTINGS = FANOUT_LIMIT=8 TOP_LAYER=Metal3
SCLO_SPARE_TRIES = 8
