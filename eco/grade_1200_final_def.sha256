ed738c93c421fa1659ed097d43a4aea3820d316b4506dc659572c304810d89ea  final.def
