fd9fa97a1cd81ff5120885606b7d5a82c238c0eac643f3aa06f362fbcbc598cd  final/npd.def
3952de81956ecdd63d02833298415c26ece28ff280725638a7370a2c1b95bd21  final/npd.gds
