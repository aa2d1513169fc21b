# the decoder ignores the live mark, so a Gray sample torn by a core reset reaches BLOCKS
s/block_count\[i\] = count_live_sync && /block_count[i] = /
