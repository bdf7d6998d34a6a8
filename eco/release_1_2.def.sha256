8db7a0022c4b3f7c666d34f178d08e3904345cfe757caa6fa810f6671a100618  helena_vce.def
