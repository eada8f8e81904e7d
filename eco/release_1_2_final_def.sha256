8bd11249cd12079d8ceabf5a942c8fef4b208e2bd2e578d29531eebc13db4345  final.def of release 1.2 (runs r24b and r25)
