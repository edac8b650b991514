# Nets outside the release 1.2 change to which its detailed routing may add
# patch rectangles and nothing else (checked by eco/held_wires.py). None: the
# 1.2 routing left every other net's wiring as release 1.1 had it.
