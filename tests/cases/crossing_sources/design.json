{"top": "held", "files": ["tests/cases/crossing_sources/held.sv"]}
