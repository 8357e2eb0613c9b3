# Trial of branch routing on release 1.2

# metal revision
revision metal 1
