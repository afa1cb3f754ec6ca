# one antenna diode moved a site to the east
s/^\(    - ANTENNA_1 sg13g2_antennanp + PLACED ( \)669120 703080/\1669600 703080/
