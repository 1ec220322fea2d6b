0faba996834bf1107ae3a0068b718a7d555d8ce42ac3104afddc25295d5a2457  final.def of release 3.1
