"""Lines of laypnr's own logs that the project's scripts read"""

import re

# Global routes: gcell edges over capacity, once after the first routes and once after hold repair
ROUTE_OVERFLOW = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
TIGHTEST_AREA = re.compile(r"\[INFO GRT-9011\] Tightest area \(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um: "
                           r"(\d+)% of what detailed routing can fill; ([\d.]+)% of the die is above 100%")

# Clock trees: the clock's name, then the fewest and most levels from its root to a register
CLOCK_NET = re.compile(r'\[INFO CTS-0098\] Clock net "(\S+)"')
CLOCK_DEPTH = re.compile(r"\[INFO CTS-0102\]\s+Path depth (\d+) - (\d+)")
