source constraints/grade_128mhz/place.sdc

# the table exception joins once the tree is built, since the floorplan's scan swap replaces the registers that it
# names and the written constraints would lose it
source constraints/grade_128mhz/tables.sdc
