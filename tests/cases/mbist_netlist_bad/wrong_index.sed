# the pair run expects macro 7 in partition 6, where the matte store (8) is faulty
/^run pair$/,/^expect /s|^\(expect \([^ ]* \)\{6\}\)1/1/8 |\11/1/7 |
