a39389d14d8bc05958808785d69efc7683cc3fb2646d105b7268ce259a98c470  final.def of release 2.1
