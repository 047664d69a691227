# A capture window of zero: the synchronizer models never resolve at random.
SYNC_WINDOW_PS = 0
