# Start table, before any ECO build: it names no exception yet. Once the ECO
# has run, flow/functional_eco/frozen_exceptions.py writes this file from the
# start and final databases, and make check-eco-frozen-table compares the
# two.
[frozen]
start = "build/acq_top/final.odb"
keep = ["ports", "pins", "outline", "placement"]
